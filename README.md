# Screech-DCOH

Screech-DCOH is the device coherence agent of one x16 port of a CXL accelerator attach controller, in ASAP7. It takes
one 68-byte flit per cycle from the host's link layer (west), keeps an inclusive snoop filter over the accelerator's
512 KB last-level cache (east), runs the coherence protocol from one transition table, and packs device requests,
snoop responses and writeback data into outgoing flits. It is built in three levels: the top `dcoh`, the hardened host
channel unit `host_channel`, and the hardened `coherence_slice`, placed four times. A0 is to be signed off at 0.94 GHz
(SS, 0.63 V, 100 C); B0 is the same database closed at 0.98 GHz by timing ECO.

![coherence_slice, placed](runs/coherence_slice.png)


**Status: not signed off.** This is the trial netlist: the RTL at full size, its testbench and protocol models, the
constraints, and every level placed at 0.94 GHz. Clock trees, routing, GDS and the sign-off run of every level are
still to come. Each figure below names the run and commit that gave it.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| placed timing, slice | WNS no worse than -53 ps at SS, 1.0638 ns, 5% OCV, 30 ps uncertainty | WNS +2.6 ps, TNS 0 after repair (before the clock tree) | `runs/slice_resized_placement.rst`, 8ada0b9 with the slice RTL of that time |
| placed timing, host channel unit | as above | WNS +1.1 ps, TNS 0 after repair | `runs/host_channel_placement.rst`, b497a36 with the unit's RTL of that time |
| placed timing, top | as above | WNS -53.8 ps, TNS -94 ps after repair (first floorplan); the second floorplan did not finish repair | `runs/top_first_placement.rst`, `runs/top_second_placement.rst` |
| main clock, B0 | 1.0204 ns by ECO, at most 4% of cells disturbed | not run; B0 gap at placement: slice 281 endpoints, host channel unit 137, top 38 | `runs/runs.rst` |
| device requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `+test=workload`, 2a721b4 with the testbench of this commit |
| host snoops accepted | 1,000 per 1,000 cycles | 1,000 (800 with every snoop hitting) | bench `+test=workload`, `+test=all_hit` |
| snoop-miss response | at most 14 cycles | 12 | bench `+test=snoop_miss` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | `signoff run --only mutants` |
| cells, slice | estimate 23,000 (limit 46,000) | 35,787 at `TABLE_ENTRIES` = 24 | `runs/cell_counts.rst` |
| cells, host channel unit | estimate 20,000 (limit 40,000) | 44,783 | `runs/floorplan_outline.rst` |
| cells, top's own | estimate 11,000 (limit 22,000) | 29,717 | `runs/cell_counts.rst` |
| utilization | slice 52%, host channel unit 54% | slice 53.3%, unit 56.6% at placement | `runs/runs.rst` |
| outline | rectangle, about 1.4 to 1 | 345.0 x 491.1 um, 1.42 to 1 | `runs/floorplan_outline.rst` |
| SLVT share | at most 24% at A0 | slice 6.3%, unit 10.4%, top 10.4% at placement | `runs/runs.rst` |
| scan | 32 chains of at most 1,500 flops | 32 chains, but 1,640 flops in a slice chain, 2,202 in the unit's and about 2,080 in the top's | `signoff/pending` |
| top global-route overflow | none | 177,584 (first floorplan), 194,854 (second) | `runs/top_second_placement.rst` |
| static IR drop | 2.5% top, 0.5% per partition | not run | |

## Closed and open

Closed: the function group (`signoff run --only lock,design,bench,mutants` passes on the top), the two Murphi models,
and placement of the slice and the host channel unit within the goal.

Open: everything in `signoff/pending`; the top's congestion in the east strip and its reset and scan-in paths;
flop counts above the scan plan; the B0 gap, most of it the synchronous reset straight from each partition's
`rst_n` port; clock trees, routing, GDS, coverage and every sign-off check past the function group.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/dcoh.toml --only lock,design,bench,mutants`, synthesis and global placement of the slice with
its constraint and floorplan checks, `signoff run --early` on every level, and the own checks' bad cases.

Other targets: `make place-LEVEL` (synthesis, floorplan and placement of `coherence_slice`, `host_channel` or `dcoh`),
`make timing-LEVEL`, `make check-floorplan-LEVEL`, `make picture-LEVEL`, and `make model` (the two Murphi models,
outside CI).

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
| `scripts/`, `tests/cases/` | own checks and the bad inputs that they are seen to fail on |
