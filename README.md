# Screech-DCOH

Screech-DCOH is the device coherence agent of one x16 port of a CXL accelerator attach controller, in ASAP7. It takes
one 68-byte flit per cycle from the host's link layer (west), keeps an inclusive snoop filter over the accelerator's
512 KB last-level cache (east), runs the coherence protocol from one transition table, and packs device requests,
snoop responses and writeback data into outgoing flits. It is built in three levels: the top `dcoh`, the hardened host
channel unit `host_channel`, and the hardened `coherence_slice`, placed four times. A0 is to be signed off at 0.94 GHz
(SS, 0.63 V, 100 C); B0 is the same database closed at 0.98 GHz by timing ECO.

![dcoh, routed: placement density of its final database](runs/dcoh.png)


**Status: not signed off.** Eighteenth pass (`runs/eighteenth_pass.rst`): the tree step's resizing of the builder's
delay links had undone the register trees' balance (plain registers 70 ps after the gated ones); the links now keep
their chain's delay (a41ab69), and the unit's tree is balanced as the slice's (177146c). The slice was built again from
its tree by `make`: clean detailed route, -78.5 ps extracted, -45.1 ps after the ECO stage's Vt swaps; the stage's
second round (ports, slew, hold) left 1,169 route violations after DRT-1231 stops and read -346.1 ps, and was dropped.
Its GDS gave SIGNOFF OPEN with 23 checks passing: slack (setup -45.1 ps on 25 endpoints, hold -41.1 ps at FF),
electrical (scan enable slew, port buffers), clocks (port skew 72.2 ps), ir (0.554% VSS, 0.502% VDD) and record are
open. The unit's rebuild reached a clean detailed route; its ECO rounds did not end in this pass, so its GDS is the
fifteenth pass's (SIGNOFF OPEN, 24 passing). The top went to global route on the slice's seventeenth-pass views
(-293.8 ps, 5,453 overflow, estimates); its GDS is still the sixteenth pass's, on stale RTL. `make signoff` has not run
end to end, and B0 was not run. Each figure names the run and commit that gave it.

| level | RTL of its GDS | GDS made by | state |
|---|---|---|---|
| `coherence_slice` | 0661b78 (current) | eighteenth pass, 177146c (first ECO round only; the second dropped) | SIGNOFF OPEN |
| `host_channel` | 8f32c0e (current; the unit's RTL has not changed since) | fifteenth pass, 143f852 | SIGNOFF OPEN |
| `dcoh` | f1894eb (stale: `top_snp_merge.sv` changed in 0661b78) | sixteenth pass, 763591c | to be built again on the partitions' final views |

RTL freeze stands at 0661b78. Every level's RTL is as in that commit, and a later change needs a fault that the
bench shows. The outline in the limits is taken from the routed areas of `runs/twelfth_pass.rst`.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| placed timing, slice | WNS no worse than -53 ps at SS, 1.0638 ns, 5% OCV, 30 ps uncertainty | WNS +29.9 ps, TNS 0 after repair; 38,682 cells, 47.2% | `runs/fifth_pass.rst`, 0ff23ec |
| clock tree, slice | setup and hold met | plain registers 357.7 ps against the gated registers' 340.2 ps at placement parasitics (411.0 against 342.6 before the delay links kept their delay); +1.0 ps after repair, 45,536 cells, 2,232 hold buffers | `runs/eighteenth_pass.rst`, a41ab69 |
| global route, slice | no overflow | none; -200.9 ps before repair, -37.9 ps after (TNS -2.90 ns) | `runs/eighteenth_pass.rst`, a41ab69 |
| sign-off, slice (GDS by make) | SIGNOFF PASS | SIGNOFF OPEN, 23 checks passing: slack (setup -45.1 ps at SS on 25 endpoints, a fill queue clock gate's enable; output setup -24.7 ps; hold -17.4 ps SS, -41.1 ps FF on 281 endpoints), electrical (364 slew pins at the scan enable tree, 0.502 ns; 4 input ports with no buffer), clocks (port registers up to 72.2 ps from the mean), ir (0.554% VSS, 0.502% VDD at one tree buffer), record; routing, drc, lvs, equivalence, gatesim, bench, coverage, mutants, crossings and the rest pass | `signoff run` on the same database and views as make's, `runs/eighteenth_pass.rst`, 177146c |
| ECO stage, slice | setup and hold met, routed clean | round 1 (Vt swaps) -78.5 to -45.1 ps, TNS -12.84 to -0.49 ns, kept; round 2 (ports, slew, hold; 741 cells) stopped three times on DRT-1231, left 1,169 route violations and read -346.1 ps, dropped | `runs/eighteenth_pass.rst`, 177146c |
| routed slice | die, core, utilization | die 224.64 x 116.928 um, core 25,895.0 um2, macros 6,112.7 um2, 46,054 cells (7,325.7 um2 with taps), 51.9% | `runs/sixth_pass.rst`, 3529aa3 |
| detailed route, slice | no violations | none after 18 passes (31,416 after the first), 2 h 15 min on 6 threads beside the unit's route, 22.1 GB | `runs/eighteenth_pass.rst`, a41ab69 |
| placed timing, host channel unit | as above | WNS +12.8 ps, TNS 0 after repair, 1 endpoint short of B0 | `runs/fifteenth_pass.rst`, 143f852 |
| clock tree, host channel unit | setup and hold met | WNS +1.8 ps at placement parasitics, hold met; 7,704 hold buffers, 712 clones; BUFx4 to BUFx12f tree without dummy loads under clones of at most 32 registers within 40 um, chains ordered by the tree | `runs/fifteenth_pass.rst`, 143f852 |
| global route, host channel unit | no overflow | none; setup +0.8 ps after repair (hold is left to the ECO stage) | `runs/fifteenth_pass.rst`, 143f852 |
| detailed route, host channel unit | no violations | none after 8 passes (38,928 after the first), 1 h 08 min on 8 threads beside the slice's global route, 29.9 GB | `runs/fifteenth_pass.rst`, 143f852 |
| ECO stage, host channel unit | setup and hold met, routed clean | two rounds, both kept on their extracted timing: 435 cells then 49, each rerouted clean; extracted setup -49.5 to -27.6 to +10.2 ps, hold -21.0 to +0.5 to +1.1 ps | `runs/fifteenth_pass.rst`, 143f852 |
| sign-off, host channel unit (GDS by make) | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passing: setup met (+10.0 ps SS, +101.9 TT, +149.7 FF); hold -7.8 ps SS, -2.2 TT, -2.5 FF, all from input ports; electrical (10 slew pins at SS, worst 0.373 ns); clocks (port registers up to 102.5 ps from the mean, 908 of 4,343); ir (0.536% VDD, 0.574% VSS); record; routing, drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings and the rest pass | `make verdict-host_channel`, `runs/fifteenth_pass.rst`, 143f852 |
| placed timing, top | as above | WNS +98.4 ps, TNS 0 after repair, no endpoint short of B0, with both final views; 672 buffers from the slew limit | `runs/eleventh_pass.rst`, 65be21e |
| global route, top | no overflow | by CUGR, repaired on its routes and routed again by CUGR in a session of its own: 5,453 overflow, setup -293.8 ps (TNS -0.95 ns), hold -73.2 ps on global-route parasitics (estimates on the slice's seventeenth-pass and the unit's fifteenth-pass views) | `runs/eighteenth_pass.rst`, a41ab69 |
| detailed route, top | no violations | 2 left after 64 passes (17,534 after the first), M6 shorts at slices 1 and 2's obstructions; 1 h 55 min, 29.4 GB, beside the slice's route, on the slice's global-route views | `runs/sixteenth_pass.rst`, d0f257a |
| sign-off, top (GDS by make) | SIGNOFF PASS | not run on this pass's GDS; crossings (on the narrowed static waiver), structure and placement pass (`--only`); flow figures, estimates on the slice's global-route views: extracted setup -631.3 ps, -573.9 ps after the Vt-swap round (166 swaps), hold -92.6 ps; the last full run, twelfth pass (f90d55c), failed slack, electrical, clocks, ir, drc, routing, levels and record | `runs/sixteenth_pass.rst`, 763591c; `runs/twelfth_pass.rst` |
| flat timing | met at SS and FF in both modes | FAIL: func SS setup -655.0 ps (TNS -531.2 ns, the slices' misses included), hold -155.5 ps; func FF setup -278.1 ps, hold -109.0 ps; shift SS hold -155.5 ps, FF -109.0 ps; every loaded driver annotated | `make flat-timing`, `runs/sixteenth_pass.rst`, 763591c |
| clock tree, top | setup and hold met; partitions balanced against their views | taps judged on `clk`'s launchers: unit +7 stages (worst crossing hold 8.2 ps), slices +4 (-42.5 ps), `axi_clk` -1 stage (-78.6 ps) before repair; hold met with 6,354 buffers, setup -14.8 ps after the tree, 53,089 cells, 100 endpoints short of B0; the delay links' rule moved one chain's end 202.2 ps there | `runs/eighteenth_pass.rst`, a41ab69 |
| main clock, B0 | 1.0204 ns by ECO, at most 4% of cells disturbed | not run; B0 gap of the top's final database: 900 endpoints (364 failing at A0), 6,853 cells against 2,124 (f90d55c); of the unit's: 202 endpoints (20 failing at A0), 961 cells against 2,899 (01b162b; 689 and 2,509 before); of the slice's: 901 endpoints (355 failing at A0), 2,747 cells against 1,892 (983eac1) | `runs/twelfth_pass.rst`, `runs/eighth_pass.rst`, `runs/tenth_pass.rst` |
| device requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `+test=workload`, e1a516b |
| host snoops accepted | 1,000 per 1,000 cycles | 1,000 (800 with every snoop hitting) | bench `+test=workload`, `+test=all_hit` |
| snoop-miss response | at most 14 cycles | 12 | bench `+test=snoop_miss` |
| coverage | 90% of lines and branches | top 99.6% of lines, 98.9% of branches; slice 99.3%, 98.1%; unit 100%, 100% (each partition judged by the top's ten runs) | `signoff run --only coverage`, e1a516b, 4e9cf8c and b0c53d5 |
| mutants | 26 of 30, 14 of 20 in control | top 28 of 30, 18 of 20; slice 28 of 30, 18 of 20; unit 30 of 30, 19 of 20 | `signoff run signoff/LEVEL.toml --only mutants`, ad94e46 |
| cells, slice | estimate 23,000 (limit 46,000) | 35,787 synthesized at `TABLE_ENTRIES` = 24; 46,189 after the tree | `runs/cell_counts.rst`, `runs/third_pass.rst` |
| cells, host channel unit | estimate 20,000 (limit 40,000) | 44,783 synthesized; 77,822 after the tree | `runs/floorplan_outline.rst`, `runs/third_pass.rst` |
| cells, top's own | estimate 11,000 (limit 22,000) | 29,717 synthesized; 36,715 placed | `runs/cell_counts.rst`, `runs/second_outline.rst` |
| utilization | slice 52%, host channel unit 54% (routed) | unit 52.4% routed (01b162b); slice 52.3% routed after the two-round ECO stage (8856414, again at 983eac1); top 62.1% with the partitions as macros (f90d55c) | `runs/eighth_pass.rst`, `runs/ninth_pass.rst`, `runs/twelfth_pass.rst` |
| outline | rectangle, about 1.4 to 1 | 411.264 x 555.648 um, 1.351 to 1, routed | `runs/twelfth_pass.rst`, f90d55c |
| SLVT share | at most 24% at A0 | unit 7.0% routed (5,066 of 72,486 cells, 01b162b); slice 7.1% routed (3,354 of 47,305 cells, 983eac1); top 7.3% routed (3,887 of 53,104, f90d55c) | `runs/eighth_pass.rst`, `runs/fifth_pass.rst`, `runs/twelfth_pass.rst` |
| scan | 32 chains of at most 2,400 flops | 32 chains; at most 1,680 flops in a slice chain, 2,376 in the unit's and 2,099 in the top's own | `make check-floorplan-LEVEL` on the placed databases |
| static IR drop | 2.5% top, 0.5% per partition | top 3.71% on VDD and VSS, all in the strip west of the host channel unit, fed by one M5 strap per supply (f90d55c; the strip has four pairs and stacks to M8 since 581aeba, not yet routed); unit 0.671% VDD, 0.591% VSS with the register files' own M5 grids (01b162b, from 3.07% and 1.88%); slice 1.02% VDD, 0.98% VSS (3529aa3), at six spots of BUFx24 clock buffers (93 of 121,746 VDD nodes beyond 0.5%); the top's sources are 88 VDD and 70 VSS bumps on a 50 um pitch (`signoff/dcoh_power.toml`) | `runs/twelfth_pass.rst`, `runs/eighth_pass.rst`, `runs/seventh_pass.rst` |

## Closed and open

Closed: the function group (`signoff run --only lock,design,bench,coverage,mutants` passes on the top, 4e9cf8c), the two
Murphi models, the own scan shift simulation (`make scan-shift-LEVEL`: the host channel unit's six chains pass on its
final database of this pass, 01b162b; the slice's five on its placed database of 513918a; all 32 chains flat through the
top's final database and the partitions' netlists of f90d55c) and the four-state reset check; a routed database and GDS of every level by `make`;
a sign-off run on every level; in the unit, hold at every corner in both modes, electrical, routing, DRC and LVS
(`runs/thirteenth_pass.rst`); flat timing (`make flat-timing`, run, failing on the slack below). The reset check runs
Icarus on a Yosys translation of the RTL, because Icarus rejects a variable index into the outer dimension of some
packed arrays followed by a further select; `READER=icarus` makes it read the RTL itself and fail.

Open: everything in `signoff/pending`. In the slice (`runs/eighteenth_pass.rst`): the ECO stage's second round,
whose reroute stops on pins without access points and did not come clean, so hold, the scan enable tree's slew and
the port buffers stay open; setup (-45.1 ps) at the clock gates' enables; port skew at late channel registers; the
drop at one tree buffer; `scripts/eco_keep.sh` judges timing only, so a round with route violations could be kept. At
the top (`runs/eighteenth_pass.rst`, `runs/sixteenth_pass.rst`): the delay links' rule, which moved one chain's end
202.2 ps; a build on both partitions' final views and its sign-off; the `awdata_data` nets into slice 0 that CUGR routes
long; hold at the response merge's places fed from the slices. In the unit (`runs/eighteenth_pass.rst`,
`runs/fifteenth_pass.rst`): its ECO rounds on the new route, hold on input ports against sign-off's reference pin, slew,
port skew and IR drop. B0 and a whole `make signoff` run. Cell counts above the estimates.

The survivors of the mutant draw at ad94e46 (`signoff run signoff/LEVEL.toml --only mutants` on each level) are
within their bars, each for the reason given.

| level | survivor | why it stays |
|---|---|---|
| top | bit 1 of `full` stuck at 0 in the carry of counter 13 (`top_counter.sv` line 41) | it acts only after 2^24 counts, far beyond a bench run |
| top | bit 2 of the response credit count stuck at 1 in its compare with 15 (`hc_packer.sv` line 111) | equivalent, since a 5-bit count is over 15 exactly when its bit 4 is set |
| top, control | `dreq_send` stuck at 1 where slice 3's channels load the request fields | the fields change only while `dreq_valid` is low, and the top's pair channel takes a beat only with its valid |
| top, control | slice 3's `reset_n` stuck at 1 at `snoop_ahead` | equivalent, since each place of `snoop_ahead` is written when its snoop arrives, before it is read |
| slice | bit 27 of `fill_returned` stuck at 1 | a read takes the lowest free fill line and holds it no longer than its request entry, so at `TABLE_ENTRIES` = 24 line 27 is never taken and is free anyway |
| slice | `drain_way == k` stuck at 1 in `way_ce` | it adds reads of the other ways in a drain slot, whose data no stage uses |
| slice, control | `dreq_send` and `ddata_wait` stuck at 1 where the request and data fields are loaded | the fields change only while `dreq_valid` or `ddata_valid` is low, and a beat between partitions is its valid pulse |
| unit, control | lost reset of the request merge's `first_q` | it only changes which slice group is served first after reset, an order that the interface leaves free |

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/dcoh.toml --only lock,design,bench,coverage,mutants`, synthesis and global placement of the
slice with its constraint and floorplan checks, `signoff run --early` on every level, and the own checks' bad cases,
`make check-signoff-case` among them.

The sign-off of the design, which takes hours and runs outside CI:

    make signoff

It builds every level to GDS with its ECO rounds, runs `signoff run signoff/LEVEL.toml` on the slice, the unit and then
the top, the own checks (`scan-shift-LEVEL` on each final database, `check-floorplan-LEVEL`, `reset-xcheck`,
`flat-timing`), and then the B0 timing ECO of every level with its sign-off (`signoff/LEVEL_b0.toml`) and flat timing.
Each part runs whatever the others gave, its log and verdict line go to `build/signoff/parts/`, and the target fails
unless `build/signoff/summary.txt` holds a pass for every part; a level passes only with SIGNOFF PASS, so OPEN fails it
too. `make check-signoff-case` (in CI) shows the summary failing on a part whose make failed and on one that wrote
nothing. `SIGNOFF_JOBS` sets the command's `-j` (8).

Other targets, for LEVEL `coherence_slice`, `host_channel` or `dcoh`: `make place-LEVEL`, `make cts-LEVEL`,
`make global-route-LEVEL`, `make route-LEVEL`, `make eco-LEVEL` (timing ECO on the routed database, two rounds for a partition and none at the top, set by `ECO_ROUNDS_LEVEL`), `make final-LEVEL` (GDS), `make views-LEVEL` (a partition's LEF and
Liberty, one corner a session), `make timing-LEVEL`, `make check-floorplan-LEVEL`, `make picture-LEVEL`,
`make scan-shift-LEVEL`, `make reset-xcheck`, `make check-own-cases`, `make power-sources` (writes
`signoff/dcoh_power.toml`, the top's bump feed points, from its floorplan), and `make model` (the two Murphi models,
outside CI). `make flat-timing` runs `scripts/flat_timing.tcl` on every level's final database at SS and FF in both modes
(`build/flat/summary.txt`), and `make flat-timing-case` shows it failing when slice 0's parasitics are left out;
`make b0-gap-LEVEL` runs `scripts/b0_gap.tcl` on a level's final database.

Each stage is redone when the content of its inputs changes, and the layout stages follow the synthesized netlist
rather than the RTL, so an edit that leaves the netlist as it was (a simulation check, a comment) redoes synthesis
only. Thread counts are fixed per level (`NUM_CORES_LEVEL`), since results depend on them. The two partitions'
detailed routes need about 22 and 30 GB and the top's about 31 GB, so on a 47 GB machine no two of them run at once
without swap.

Both partitions now have final databases and views made by `make` under the current flow, so `make global-route-dcoh`
needs no other views. Views from a partition's global route, for a top that starts before the partition is routed:

    for corner in slow fast; do STAGE=5_1_grt LEVEL=host_channel CORNER=$corner OUT=build/host_channel/views_grt \
      openroad -exit -no_splash scripts/block_views.tcl; done
    make cts-dcoh VIEWS_host_channel="build/host_channel/views_grt/host_channel.lef \
      build/host_channel/views_grt/host_channel_slow.lib build/host_channel/views_grt/host_channel_fast.lib"

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 and Debian's `rumur` for `make model`. `build/` may be a link to a scratch folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dcoh_pkg.sv` holds the sizes and codes |
| `tb/` | the top-level testbench, host and accelerator models, reference model; `tb/macros/` the macro models |
| `model/` | Murphi models of the protocol and of the slice pipeline |
| `constraints/` | SDC per level and mode, in ps |
| `flow/` | the Tcl flow: per level setup, floorplan, clock and ECO files, and `flow/lib/` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, partitions, design review, protocol models, integration notes |
| `runs/` | runs table, run records, layout pictures |
| `scripts/`, `tests/` | own checks and their small benches; `tests/cases/` holds the bad inputs that each check is seen to fail on |
