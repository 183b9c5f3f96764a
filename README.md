# Mirabilite-MAT

Mirabilite-MAT is the capture-filter match-action pipeline of a tap aggregation chip. Every 889 ps
(1.125 GHz) a 544-bit header vector enters on the west edge, crosses four identical match stages and
leaves on the east edge 26 cycles later. Each stage looks up ten bytes of the vector in bitmap SRAMs,
takes the first of 128 rules that accepts all of them and applies that rule's action (tool-port mask,
next tag, truncation, drop). The top counts packets and bytes per rule, and a byte-wide ring on its own
100 MHz clock writes the tables and reads the counters. The design is built in ASAP7 as a partition,
`mat_stage`, hardened once and placed four times, and a top, `mat_top`.

<img src="runs/pictures/mat_stage_small.png" alt="mat_stage placed" width="160">

The specification is in `doc/specification.rst`, the port and register behaviour in
`doc/interface.rst`, the review findings and their tests in `doc/design_review.rst`, and the hand-off
notes in `doc/integration.rst`. Runs are recorded in `runs/runs.rst`.

## Status

Both levels pass the sign-off command: the partition and the top each end **SIGNOFF PASS** in a whole
`signoff` run. Three targets that the command does not measure, and that the project's own checks
measure across both levels, are still missed: flat timing (setup by 9.2 ps at SS, hold by 3.7 ps at
FF, both inside the partitions), the clock skew (198.3 ps at SS against 100 ps) and the insertion
delay at SS (662.1 ps against 600 ps). Each stands in `signoff/pending`.

The partition: stage-route-12 is the partition that `make` builds from a clean checkout (synthesis to
detailed route with the flow of commit `0ca4623`, the ECO rounds and the final stage with commit
`d720c27`'s, whose partition scripts are the same as this commit's). Its whole `signoff` run
(`--record`, run again on its GDS as streamed anew, see top-route-17) ends SIGNOFF PASS with 27
checks passed: setup +3.24 ps at SS and hold +0.42 ps at FF in both modes, no pin over the 320 ps
slew limit, no router marker, drc and lvs clean, 66.45 mW and 0.87% static drop.

The top: top-route-17 is the top that `make` builds on stage-route-12's views with the flow of commit
`29b49f8` (top-route-16's stages up to the detailed route, with the ECO that followed it). Its whole
`signoff` run (`--record`) ends SIGNOFF PASS with 29 checks passed: setup +3.17 ps at SS and
hold +4.35 ps on the partition's views, both modes, static drop 0.70% on VDD and 0.75% on VSS,
port skew and clock slew, drc, lvs, routing, power (337.9 mW) and levels, which reads the
partition's SIGNOFF PASS. The drop, open at 1.33% in top-route-15, is met by M7 bridges from the
middle of each partition VSS pin, where the sign-off's analysis draws a partition's current, to the
two nearest VSS straps, and by M5 straps every 2.7 um in the strip (grid-probes-2). The top now
reads the partitions' views with an early derate of 0.905, because their clock-to-output arcs
already carry the partition's late derate; the top's hold repair then sees the egress registers'
hold as flat timing does, and flat hold at SS went from -19.9 ps to +2.7 ps.

Flat timing's two misses end inside the partitions. At FF the scan input of
`u_ring_node.core_data[9]` misses hold by 3.7 ps in every partition, which meets it alone by
0.42 ps: hold inside a partition reads a few ps worse flat than alone. A partition ECO with 10 ps of
hold margin closes it in a mixed flat run, at 9.28% of hold-buffer area (stage-hold-trial-1, not
kept). At SS the enable of u_stage3's mask clock gate misses setup by 9.2 ps, on the path from the
top's reset register for that stage. The clock skew is set by the partition's own tree, whose clock
pins span 133.3 ps at SS, and by the register files' read clocks, which come last (662.1 ps).

<img src="runs/pictures/mat_top_route_17.png" alt="mat_top routed, top-route-17" width="480">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.124 G headers/s | 1.125 G headers/s (4,000 headers in 4,000 cycles) | bench `+test=workload` |
| Latency, port to port | at most 27 cycles, identical | 26 cycles for every header | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20; partition 30 of 30, 19 of 20 (RTL of commit `301427a`) | `signoff run`, mutants; stage-route-12, top-route-17 |
| Partition routing | no router marker | 0 markers; drc and lvs pass (sign-off) | stage-route-12 |
| Partition setup and hold (SS, FF, 5% OCV) | no negative slack | setup +3.24 ps at SS, hold +0.42 ps at FF, both modes (sign-off, slack) | stage-route-12 |
| Partition slew | 320 ps | PASS (sign-off, electrical); the flow's own extraction read 319.8 ps at most | stage-route-12 |
| Partition clocks, power, IR | sign-off's clocks; 2.0% static drop | PASS (sign-off): 66.45 mW, 0.87% (6.08 mV) | stage-route-12 |
| Top setup (SS, extracted) | no negative slack | +3.17 ps, both modes (sign-off, slack) | top-route-17 |
| Top hold | no negative slack | +4.35 ps (sign-off, slack) | top-route-17 |
| Top slew | 320 ps | PASS (sign-off, electrical) | top-route-17 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps | PASS (sign-off, clocks): port skew 38.2 ps at SS | top-route-17 |
| Top routing | no router marker | PASS (sign-off, routing): 0 markers after the ECO | top-route-17 |
| Top DRC and LVS | no violation | PASS (sign-off, drc and lvs) | top-route-17 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.87%; top VDD 0.70% (4.91 mV at u_stage2), VSS 0.75% (5.24 mV at u_stage0) (sign-off ir) | stage-route-12, top-route-17 |
| Flat timing (both levels, 5% OCV) | no negative slack | setup -9.2 ps at SS (u_stage3's mask clock gate enable); hold +2.7 ps at SS, -3.7 ps at FF (a scan input inside each partition) (`make flat-timing`) | top-route-17 |
| Tap spread at SS and FF | 15 ps | 8.0 ps at SS, 6.8 ps at FF (`check_tap_spread`) | top-route-17 |
| Clock skew | 100 ps | 198.3 ps at SS, 102.2 ps at FF (`check_clock_skew`) | top-route-17 |
| Insertion delay | 600 ps | 662.1 ps at SS at a register file's read clock, 436.9 ps at FF (`check_insertion_delay`) | top-route-17 |
| Hold buffers | under 10% of cell area | partition 6.17%, top 9.49% (`check_hold_buffers`) | top-route-17 |
| SLVT share | at most 35% of cells | partition 19.40%, top 8.04% (`check_slvt`) | top-route-17 |
| Partition utilization | 54% | 54.2% at floorplan, 58.29% routed (`check_partition_outline`: 53% to 60%) | stage-route-12 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 25,942 a partition and 25,297 top (as `check_slvt` counts them) | stage-route-12, top-route-17 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures come from the runs named in `runs/runs.rst`: the partition's from stage-route-12 and its
whole sign-off run `signoff run signoff/mat_stage.toml --record`; the top's from top-route-17, built
by `make` with the flow of commit `29b49f8` on stage-route-12's views, its whole sign-off run
(`signoff run signoff/mat_top.toml --record -j 12`), flat timing (`make flat-timing`) and the own
checks (`make signoff-checks`). Flow reports are the flow's own, at SS with 5% OCV and the
specification's uncertainty; `signoff` is version 1.6d. The bench, coverage and top mutant figures
are from `signoff` on the RTL of commit `301427a`, which is unchanged since.

RTL freeze: the RTL of commit `95f1cab` was frozen. Commit `301427a` changed it for two reasons from
the report of top-route-3: the counter results are now collected per stage, and each partition has
its own reset registers. The RTL has not changed since. A later RTL change needs a reason from a
report, a review or a failing test. Coverage runs in CI.

Closed: the specification, interface and review documents, the review repeated at ten lookups; the
reference model and the self-checking testbench; the model checking of the ring handshake and the
counter pipeline (`make model`); the RTL of both levels at full size; constraints by mode; the flow
from synthesis to GDS at both levels, with scan flops swapped in and chains stitched by location,
the H-tree laid by `flow/mat_top/htree.tcl` on every build, the partition's tree balanced branch by
branch, and port budgets derived from the tree (`scripts/port_budgets.tcl`); the timing ECO of each
level on the routed database, on parasitics extracted in a session of their own, keeping every
unchanged route; the partition's GDS, abstract and timing views (one session a corner); the whole
sign-off of both levels, SIGNOFF PASS (stage-route-12, top-route-17); the tap spread, hold-buffer
share at both levels, SLVT share, partition outline and channel widths (own checks); the scan shift
simulation of every chain of both levels on their final netlists and the four-state simulation
(`make scan-sim four-state`, on stage-route-12's and top-route-17's netlists); the own checks and flat timing script exist
and each fails on a bad input (`make test-check-cases`).

Open: flat timing's setup miss at u_stage3's mask clock gate enable (9.2 ps at SS) and hold miss at
a scan input inside every partition (3.7 ps at FF); the clock skew, which the partition's own tree
sets (133.3 ps across its clock pins at SS) together with the register files' read clocks; the
insertion delay at SS at those read clocks (own checks). One mutant survives at the top (opcode bit 0 stuck at 0 in the top node's core-side
copy), which the sign-off command's proof did not decide within its time limit, and one in the
partition's run (`take_command` inverted as the load condition of `core_index`, so that the copy
follows the command register in every cycle but the one that takes the command). By reasoning, not
by a proof, the second cannot be seen at the ports: the ring side holds the command registers from
before it raises the request, which reaches the core side through a two-flop synchronizer, until the
handshake ends, and the core side uses `core_index` only while `cmd_valid` is high, inside that
window. By the same kind of reasoning the first cannot be seen either: at the top node only a read
request (opcode 0x02) and a counter clear (0x04) start the handshake whose request loads the copy,
both with bit 0 at 0, and the counter access reads the copy only to compare it with the clear
opcode. Neither has a test that kills it.

## Tools

The project needs, on the path: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed
off), Yosys with its built-in `read_slang`, OpenROAD, Verilator 5, Icarus Verilog (for `make scan-sim four-state`), KLayout with its Python module, GNU make, gzip, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`),
which is used in place and never copied. `make model` also needs `rumur` (Debian package) and a C
compiler.

## Use

    make -j 4 ci              # the test command: bench, coverage, mutants, partition through placement, early sign-off
    make mat_stage-final      # partition to GDS, netlist and parasitics
    make mat_top-final        # top to GDS, on the abstract of the finished partition
    make signoff              # both levels, sign-off runs, netlist simulations, flat timing and own checks
    make model                # model checking of the ring handshake and counter pipeline

`build/` holds every product and is not committed. The stages rebuild when the content of their inputs
changes.
