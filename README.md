# Screech-DCOH

Screech-DCOH is the device coherence agent of one x16 port of a CXL accelerator attach controller, in ASAP7. It takes
one 68-byte flit per cycle from the host's link layer (west), keeps an inclusive snoop filter over the accelerator's
512 KB last-level cache (east), runs the coherence protocol from one transition table, and packs device requests,
snoop responses and writeback data into outgoing flits. It is built in three levels: the top `dcoh`, the hardened host
channel unit `host_channel`, and the hardened `coherence_slice`, placed four times. A0 is to be signed off at 0.94 GHz
(SS, 0.63 V, 100 C); B0 is the same database closed at 0.98 GHz by timing ECO.

![dcoh, placement density](runs/dcoh.png)


**Status: not signed off.** Every level is placed and both partitions have a clock tree, but global routing has not
finished at either partition, so no level has a routed database, a GDS or a full sign-off run yet. Each figure below
names the run and commit that gave it.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| placed timing, slice | WNS no worse than -53 ps at SS, 1.0638 ns, 5% OCV, 30 ps uncertainty | WNS +65.9 ps, TNS 0 after repair; B0 gap 0 | `make place-coherence_slice`, b3c74eb |
| clock tree, slice | setup and hold met | WNS -0.3 ps, TNS -0.3 ps after repair; 2,472 hold buffers | `runs/partition_trees.rst`, 051833f |
| placed timing, host channel unit | as above | WNS -0.4 ps, TNS -0.4 ps after repair (core 76.8 um taller) | `runs/partition_trees.rst`, 051833f |
| clock tree, host channel unit | setup and hold met | WNS -15.4 ps, TNS -69.3 ps after repair; 7,828 hold buffers | `runs/partition_trees.rst`, 051833f |
| placed timing, top | as above | WNS +6.0 ps, TNS 0 after repair, with interim partition views (estimate); B0 gap 31 endpoints | `runs/top_third_placement.rst`, 051833f |
| main clock, B0 | 1.0204 ns by ECO, at most 4% of cells disturbed | not run; B0 gap after the tree: slice 150 endpoints, 593 cells; unit 575, 2,583 | `runs/partition_trees.rst` |
| device requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `+test=workload`, e1a516b |
| host snoops accepted | 1,000 per 1,000 cycles | 1,000 (800 with every snoop hitting) | bench `+test=workload`, `+test=all_hit` |
| snoop-miss response | at most 14 cycles | 12 | bench `+test=snoop_miss` |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | `signoff run --only coverage`, e1a516b |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff run --only mutants`, e1a516b |
| cells, slice | estimate 23,000 (limit 46,000) | 35,787 synthesized at `TABLE_ENTRIES` = 24; 45,320 after the tree | `runs/cell_counts.rst` |
| cells, host channel unit | estimate 20,000 (limit 40,000) | 44,783 synthesized; 75,063 after the tree | `runs/floorplan_outline.rst`, `runs/partition_trees.rst` |
| cells, top's own | estimate 11,000 (limit 22,000) | 29,717 synthesized | `runs/cell_counts.rst` |
| utilization | slice 52%, host channel unit 54% (routed) | slice 58.4%, unit 56.6% after the tree | `runs/partition_trees.rst` |
| outline | rectangle, about 1.4 to 1 | 345.0 x 491.1 um, 1.42 to 1 | `runs/floorplan_outline.rst` |
| SLVT share | at most 24% at A0 | slice 6.9%, unit 7.4% after the tree; top 10.1% placed | `runs/runs.rst` |
| scan | 32 chains of at most 1,500 flops | 32 chains, but 1,680 flops in a slice chain, 2,376 in the unit's and about 2,100 in the top's | `signoff/pending` |
| static IR drop | 2.5% top, 0.5% per partition | not run | |

## Closed and open

Closed: the function group (`signoff run --only lock,design,bench,coverage,mutants` passes on the top), the two
Murphi models, the own scan shift simulation (`make scan-shift-LEVEL`: the slice's five chains and the host channel
unit's six pass on their placed databases of 051833f) and the four-state reset check, and placement of every level
within the goal (the top's with interim partition views). The reset check runs Icarus on a Yosys translation of the RTL, because Icarus rejects a variable index into the outer
dimension of some packed arrays followed by a further select; `READER=icarus` makes it read the RTL itself and fail.

Open: everything in `signoff/pending`; the slice's global route, which stops with GRT-0229 beside its way macros and
overflows without it (`runs/partition_trees.rst`); routing, GDS and every sign-off check past the function group at
every level;
the clock trees' hold buffers, which put both partitions over their utilization targets; the top's congestion in the
east strip; flop counts above the scan plan; the B0 gap.

RTL freeze is not declared yet; it waits for the first routed pass of every level. The last RTL changes were the
reset registers (two stages in the top, one more at each slice's pin, commits 5c2b5ee and b3c74eb), made because
placement showed the B0 gap made of reset paths.

Known survivors of the mutant draw: the snoop-pool insert check of the host channel unit (no port shows it yet),
counter 13's carry into its third segment (2^24 events, about 70 minutes of simulation), a bit of the packer's credit
compare that cannot change its result (its input is five bits), a lost reset of slice 3's `snoop_ahead`, and slice
3's `dreq_send` held at 1.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/dcoh.toml --only lock,design,bench,coverage,mutants`, synthesis and global placement of the
slice with its constraint and floorplan checks, `signoff run --early` on every level, and the own checks' bad cases.

Other targets, for LEVEL `coherence_slice`, `host_channel` or `dcoh`: `make place-LEVEL`, `make cts-LEVEL`,
`make global-route-LEVEL`, `make route-LEVEL`, `make final-LEVEL` (GDS), `make views-LEVEL` (a partition's LEF and
Liberty, one corner a session), `make timing-LEVEL`, `make check-floorplan-LEVEL`, `make picture-LEVEL`,
`make scan-shift-LEVEL`, `make reset-xcheck`, `make check-own-cases`, and `make model` (the two Murphi models, outside
CI). `scripts/flat_timing.tcl` and `scripts/b0_gap.tcl` read the final databases, which do not exist yet, so they have
not run.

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
