# Screech-DCOH

Screech-DCOH is the device coherence agent of one x16 port of a CXL accelerator attach controller, in ASAP7. It takes
one 68-byte flit per cycle from the host's link layer (west), keeps an inclusive snoop filter over the accelerator's
512 KB last-level cache (east), runs the coherence protocol from one transition table, and packs device requests,
snoop responses and writeback data into outgoing flits. It is built in three levels: the top `dcoh`, the hardened host
channel unit `host_channel`, and the hardened `coherence_slice`, placed four times. A0 is to be signed off at 0.94 GHz
(SS, 0.63 V, 100 C); B0 is the same database closed at 0.98 GHz by timing ECO.

![coherence_slice, placed](runs/coherence_slice.png)

**Status: not signed off.** The RTL, testbench, protocol models, constraints and flow exist; placement is under way.
The figures below name the run and commit that gave them.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock, A0 | 1.0638 ns at SS, 5% OCV, 30 ps setup uncertainty | slice placed WNS +3.1 ps, TNS 0 (32 entries, before clock tree) | `runs/slice_first_placement.rst`, f91edfd |
| main clock, B0 | 1.0204 ns by ECO, at most 4% of cells disturbed | not run | |
| device requests accepted | 1,000 per 1,000 cycles | 996 | bench `+test=workload`, 1f678d9 |
| host snoops accepted | 1,000 per 1,000 cycles | 741 | bench `+test=workload`, 1f678d9 |
| snoop-miss response | at most 14 cycles | 13 | bench `+test=snoop_miss`, 1f678d9 |
| cells, slice | estimate 23,000 (limit 46,000) | 31,891 at `TABLE_ENTRIES` = 24 (yosys, RVT SS) | `runs/cell_counts.rst` |
| cells, host channel unit | estimate 20,000 (limit 40,000) | 36,389 | `runs/cell_counts.rst` |
| cells, top's own | estimate 11,000 (limit 22,000) | 25,038 | `runs/cell_counts.rst` |
| utilization | slice 52%, host channel unit 54% | slice 62.8% on the first outline | `runs/slice_first_placement.rst` |
| SLVT share | at most 24% at A0, 28% after B0 | slice 6.2% at placement | `runs/slice_first_placement.rst` |
| scan | 32 chains of at most 1,500 flops | not stitched at every level | |
| static IR drop | 2.5% top, 0.5% per partition | not run | |

## Closed and open

Closed: nothing is signed off yet.

Open: everything in `signoff/pending`, the throughput figures, placement of the host channel unit and the top,
clock trees, routing, GDS and every sign-off check past the function group.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/dcoh.toml --only lock,design,bench`, synthesis and global placement of the slice with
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
| `doc/` | specification, interface, partitions, design review, protocol models |
| `runs/` | runs table, run records, layout pictures |
| `scripts/`, `tests/cases/` | own checks and the bad inputs that they are seen to fail on |
