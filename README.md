# Screech-DCOH

Screech-DCOH is the device coherence agent of one x16 port of a CXL accelerator attach controller, in ASAP7. It takes
one 68-byte flit per cycle from the host's link layer (west), keeps an inclusive snoop filter over the accelerator's
512 KB last-level cache (east), runs the coherence protocol from one transition table, and packs device requests,
snoop responses and writeback data into outgoing flits. It is built in three levels: the top `dcoh`, the hardened host
channel unit `host_channel`, and the hardened `coherence_slice`, placed four times. A0 is to be signed off at 0.94 GHz
(SS, 0.63 V, 100 C); B0 is the same database closed at 0.98 GHz by timing ECO.

![dcoh, routed: placement density of its final database](runs/dcoh.png)


**Status: not signed off.** Seventeenth pass (`runs/seventeenth_pass.rst`): the slice's RTL changed for a third
fault of the filter's snoop mark (0661b78), so the slice was built again from synthesis, with its plain registers'
tree brought to its gated branches (0364a5f). Its detailed route is clean, and its GDS with no ECO cells gave
SIGNOFF FAIL with 21 checks passing: routing, DRC and LVS pass but failed on their stale pending rows (since removed),
and slack (setup -100.9 ps, hold -36.1 ps at FF), electrical, clocks, ir and record are open. The ECO stage's stock
round on it did not reroute clean and was dropped. The stage now swaps Vt in its first round, which make ran and kept
(-82.2 ps, TNS -1.59 ns, no wire changed), and repairs ports, slew and hold without setup repair in its second, whose
reroute (487 cells) stopped three times on pins without access points and had not ended when this pass did. The top's RTL changed with the slice's (its snoop merge
returns a slice's credit at the `acc_snp` transfer), so the top's GDS of the sixteenth pass no longer matches the
RTL; the top has a new repair after its global route and a corrected tap search in its tree, and waits for the
slice's final views. The unit is as in the fifteenth pass (SIGNOFF OPEN, 24 passing). `make signoff` has not run
end to end, and B0 was not run. Each figure names the run and commit that gave it.

| level | RTL of its GDS | GDS made by | state |
|---|---|---|---|
| `coherence_slice` | 0661b78 (current) | seventeenth pass, 5f9a6c1 (no ECO cells) | SIGNOFF FAIL |
| `host_channel` | 8f32c0e (current; the unit's RTL has not changed since) | fifteenth pass, 143f852 | SIGNOFF OPEN |
| `dcoh` | f1894eb (stale: `top_snp_merge.sv` changed in 0661b78) | sixteenth pass, 763591c | to be built again on the slice's final views |

RTL freeze stands at 0661b78. Every level's RTL is as in that commit, and a later change needs a fault that the
bench shows. The outline in the limits is taken from the routed areas of `runs/twelfth_pass.rst`.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| placed timing, slice | WNS no worse than -53 ps at SS, 1.0638 ns, 5% OCV, 30 ps uncertainty | WNS +29.9 ps, TNS 0 after repair; 38,682 cells, 47.2% | `runs/fifth_pass.rst`, 0ff23ec |
| clock tree, slice | setup and hold met | plain registers' root chain one link shorter (354.4 to 337.7 ps against the gated registers' 337.6 ps); -1.8 ps after repair, 48,658 cells, 5,257 hold buffers | `runs/seventeenth_pass.rst`, 0364a5f |
| global route, slice | no overflow | none; -174.1 ps before repair, -35.9 ps (TNS -207 ps) after | `runs/seventeenth_pass.rst`, 0364a5f |
| sign-off, slice (GDS by make) | SIGNOFF PASS | SIGNOFF FAIL with no ECO cells, 21 checks passing: routing, drc and lvs pass but failed on stale pending rows (since removed); open: slack (setup -100.9 ps at SS on 642 endpoints, `s2_valid` to a table entry's clock gate enable; output setup -53.3 ps; hold -11.7 ps SS, -36.1 ps FF on 121 endpoints), electrical (232 slew pins at the scan enable tree, 0.453 ns; 4 input ports with no buffer), clocks (port registers up to 106.4 ps from the mean), ir (0.536% VSS; VDD passes), record; equivalence, gatesim, bench, coverage, mutants, crossings and the rest pass | `make verdict-coherence_slice`, `runs/seventeenth_pass.rst`, 5f9a6c1 |
| ECO stage, slice | setup and hold met, routed clean | the stock round (783 cells new or moved) left 4,888 violations after its 16 reroute passes, read -397.7 ps extracted against -100.9 ps and was dropped; Vt swaps alone read -82.2 ps, TNS -1.59 ns (453 swaps); the stage now swaps first and repairs hold, slew and ports in its second round | `runs/seventeenth_pass.rst`, 66ebdf1 |
| routed slice | die, core, utilization | die 224.64 x 116.928 um, core 25,895.0 um2, macros 6,112.7 um2, 46,054 cells (7,325.7 um2 with taps), 51.9% | `runs/sixth_pass.rst`, 3529aa3 |
| detailed route, slice | no violations | none after 14 passes (31,872 after the first), 1 h 25 min on 6 threads, 22.4 GB | `runs/seventeenth_pass.rst`, 0364a5f |
| placed timing, host channel unit | as above | WNS +12.8 ps, TNS 0 after repair, 1 endpoint short of B0 | `runs/fifteenth_pass.rst`, 143f852 |
| clock tree, host channel unit | setup and hold met | WNS +1.8 ps at placement parasitics, hold met; 7,704 hold buffers, 712 clones; BUFx4 to BUFx12f tree without dummy loads under clones of at most 32 registers within 40 um, chains ordered by the tree | `runs/fifteenth_pass.rst`, 143f852 |
| global route, host channel unit | no overflow | none; setup +0.8 ps after repair (hold is left to the ECO stage) | `runs/fifteenth_pass.rst`, 143f852 |
| detailed route, host channel unit | no violations | none after 8 passes (38,928 after the first), 1 h 08 min on 8 threads beside the slice's global route, 29.9 GB | `runs/fifteenth_pass.rst`, 143f852 |
| ECO stage, host channel unit | setup and hold met, routed clean | two rounds, both kept on their extracted timing: 435 cells then 49, each rerouted clean; extracted setup -49.5 to -27.6 to +10.2 ps, hold -21.0 to +0.5 to +1.1 ps | `runs/fifteenth_pass.rst`, 143f852 |
| sign-off, host channel unit (GDS by make) | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passing: setup met (+10.0 ps SS, +101.9 TT, +149.7 FF); hold -7.8 ps SS, -2.2 TT, -2.5 FF, all from input ports; electrical (10 slew pins at SS, worst 0.373 ns); clocks (port registers up to 102.5 ps from the mean, 908 of 4,343); ir (0.536% VDD, 0.574% VSS); record; routing, drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings and the rest pass | `make verdict-host_channel`, `runs/fifteenth_pass.rst`, 143f852 |
| placed timing, top | as above | WNS +98.4 ps, TNS 0 after repair, no endpoint short of B0, with both final views; 672 buffers from the slew limit | `runs/eleventh_pass.rst`, 65be21e |
| global route, top | no overflow | by CUGR, repaired on its routes and routed again by CUGR in a session of its own: 6,935 overflow, setup -398.5 ps, TNS -3.38 ns, hold -58.8 ps on global-route parasitics (estimates on the sixteenth pass's partition views); the sixteenth pass's route with no repair read -787.4 ps | `runs/seventeenth_pass.rst`, 5f9a6c1 |
| detailed route, top | no violations | 2 left after 64 passes (17,534 after the first), M6 shorts at slices 1 and 2's obstructions; 1 h 55 min, 29.4 GB, beside the slice's route, on the slice's global-route views | `runs/sixteenth_pass.rst`, d0f257a |
| sign-off, top (GDS by make) | SIGNOFF PASS | not run on this pass's GDS; crossings (on the narrowed static waiver), structure and placement pass (`--only`); flow figures, estimates on the slice's global-route views: extracted setup -631.3 ps, -573.9 ps after the Vt-swap round (166 swaps), hold -92.6 ps; the last full run, twelfth pass (f90d55c), failed slack, electrical, clocks, ir, drc, routing, levels and record | `runs/sixteenth_pass.rst`, 763591c; `runs/twelfth_pass.rst` |
| flat timing | met at SS and FF in both modes | FAIL: func SS setup -655.0 ps (TNS -531.2 ns, the slices' misses included), hold -155.5 ps; func FF setup -278.1 ps, hold -109.0 ps; shift SS hold -155.5 ps, FF -109.0 ps; every loaded driver annotated | `make flat-timing`, `runs/sixteenth_pass.rst`, 763591c |
| clock tree, top | setup and hold met; partitions balanced against their views | taps judged on `clk`'s launchers: unit +7 stages (worst crossing hold 22.7 ps), slices +3 (-24.8 ps), `axi_clk` -93.7 ps before repair; hold met with 13,976 buffers, setup -108.2 ps after the tree, 107 endpoints short of B0 (the sixteenth pass's partition views) | `runs/seventeenth_pass.rst`, 5f9a6c1 |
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

Open: everything in `signoff/pending`. In the slice (`runs/seventeenth_pass.rst`): its ECO stage, whose stock
round did not reroute clean; setup (-100.9 ps with no ECO, -82.2 ps after Vt swaps), hold, the scan enable tree's
slew, port buffers, port skew at the late request-address registers, and the VSS drop at one tree buffer. At the top
(`runs/seventeenth_pass.rst`, `runs/sixteenth_pass.rst`): a build on the slice's final views and its sign-off run;
nets that its second CUGR route takes the long way through the east strip; hold at `axi_clk` registers fed from `clk`
and at the response merge's places fed from the slices; the M6 shorts of the sixteenth pass's route at the slices'
obstructions. In the unit (`runs/fifteenth_pass.rst`): hold on input ports against sign-off's reference pin, ten
slew pins, port skew at the snoop pool's late output registers, and IR drop at the tree's delay buffers. B0 and a
whole `make signoff` run. Cell counts above the estimates.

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
