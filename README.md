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

The design is **not signed off**. Both levels have been taken to GDS: the partition through a
detailed route stopped after 10 rounds with 1,337 router markers behind its vector pins (stage-route-5),
and the top on that partition's final views, each corner's timing view written in a session of its
own (top-route-6). The partition has had a whole `signoff` run (SIGNOFF FAIL until its pending rows
are read, see below); the top's whole run is described under top-route-6 in `runs/runs.rst`. Every
known miss stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.124 G headers/s | 1.125 G headers/s (4,000 headers in 4,000 cycles) | bench `+test=workload` |
| Latency, port to port | at most 27 cycles, identical | 26 cycles for every header | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff run signoff/mat_top.toml --only mutants` |
| Partition routing | no router marker | 1,337 markers after round 10, 1,242 of them behind the vector pins (sign-off routing, drc and lvs open) | stage-route-5 |
| Partition setup (SS, 5% OCV) | no negative slack | -54.2 ps, 29 endpoints, vector input to key register (sign-off, slack) | stage-route-5 |
| Partition hold | no negative slack | -4.3 ps at SS, -10.7 ps at FF on 8 shift paths; output hold -6.9 ps at FF at 432 of 587 outputs (sign-off, slack) | stage-route-5 |
| Partition slew | 320 ps | 447 ps at the scan enable of lookup 9's bitmap registers, 151 pins at SS; 200 vector inputs without a buffer (sign-off, electrical) | stage-route-5 |
| Partition clocks, power, IR | sign-off's clocks; 2.0% static drop | clocks PASS; power 66.6 mW with the ring at 10 ns; ir PASS (sign-off) | stage-route-5 |
| Top setup and hold | no negative slack | see top-route-6 | top-route-6 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps | top-route-5: port skew 124.9 ps at SS at 2 of 1,090 port registers (the valid registers), clock slew 102.7 ps at 64 pins | top-route-5 |
| Tap spread at SS and FF | 15 ps | 0.1 ps SS and FF (H-tree estimate); flat figure see top-route-6 | top-route-6 |
| Insertion delay | 600 ps | about 208 ps H-tree plus 384 ps to the latest partition branch at SS (flow reports) | top-route-6, stage-route-5 |
| Hold buffers | under 10% of cell area | top 6.3% (flow report); partition 2,095 repair and 533 vector hold cells | top-route-6, stage-route-5 |
| SLVT share | at most 35% of cells | 19.1% partition (global route) | stage-route-5 |
| Partition utilization | 54% | 54.2% at floorplan, 58.3% after global route | stage-route-5 |
| Static IR drop | 2.0% partition, 1.0% top | partition PASS (sign-off ir); top 2.02% VDD, 3.02% VSS (flow's own analysis) | stage-route-5, top-route-6 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 26,086 a partition after global route and 24,078 top after its clock trees (taps and macros aside) | stage-route-5, top-route-6 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures come from the runs named in `runs/runs.rst`: the partition from the flow of commit `cfbd13d`
and the whole sign-off run `signoff run signoff/mat_stage.toml --record` on commit `dfd5ac8`; the
top from the flow of commit `dfd5ac8`. Flow reports are the flow's own, at SS with 5% OCV and the
specification's uncertainty; `signoff` is version 1.6d. The bench, coverage and mutant figures are
from `signoff` on the RTL of commit `301427a`, which is unchanged since.

RTL freeze: the RTL of commit `95f1cab` was frozen. Commit `301427a` changed it for two reasons from
the report of top-route-3: the counter results are now collected per stage, and each partition has
its own reset registers. The RTL has not changed since. A later RTL change needs a reason from a
report, a review or a failing test. Coverage runs in CI.

Closed: the specification, interface and review documents; the reference model and the self-checking
testbench; the model checking of the ring handshake and the counter pipeline (`make model`); the RTL
of both levels at full size; constraints by mode; the flow from synthesis to GDS at both levels, with
scan flops swapped in and chains stitched by location, the H-tree laid by `flow/mat_top/htree.tcl` on
every build, the partition's tree balanced branch by branch, and port budgets derived from the tree
(`scripts/port_budgets.tcl`); the partition's GDS, abstract and timing views (one session a corner);
the top's detailed route (0 markers); the partition's sign-off of clocks, power and IR drop; the
equivalence of the top's netlist with its RTL, now that the top's own scan flops come after the last
stage; crossings and coverage configured; the own checks and flat timing script exist and each fails
on a bad input (`make test-check-cases`).

Open: the partition's detailed route, whose markers behind the vector pins leave routing, drc and
lvs open, and which no repair stage yet continues; the partition's setup at the vector's byte
selection and its hold and output hold; the partition's scan-enable slew and its unbuffered vector
inputs; the top's items in `signoff/pending`; flat timing and the own checks on final views
(`make signoff`), see top-route-6; the scan shift and four-state simulations on this flow (`make
scan-sim four-state`, last passed on the placed databases of an earlier flow). One mutant survives
(opcode bit 0 stuck at 0 in the top node's core-side copy), which the sign-off command's proof did not
decide within its time limit. The plan's review has not been repeated for the change to ten lookups.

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
