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
own (top-route-6). The partition's whole `signoff` run ended SIGNOFF OPEN, every miss on the pending
list. The top's whole run reported 21 checks and was then ended by the machine's out-of-memory killer
(the sign-off process at 43 GB) during its ir, routing and drc checks, so ir, routing, drc, lvs,
gatesim, levels and record are not judged on this top and stand as pending rows; mutants passed in
CI's function run on commit `dfd5ac8`. Flat timing
and the own checks ran on the final views of both levels. Every known miss stands in
`signoff/pending`.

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
| Top setup (SS, extracted) | no negative slack | met (sign-off, slack) | top-route-6 |
| Top hold | no negative slack | -38.3 ps at SS, -19.1 ps at FF, 356 endpoints at SS, hdr_out_valid to the counter banks' scan inputs (sign-off, slack) | top-route-6 |
| Top slew | 320 ps | 1.415 ns at wire5197/A, a 560 um hop between two repeaters on the south edge, 8 pins at SS (sign-off, electrical) | top-route-6 |
| Flat timing (both levels, 5% OCV) | no negative slack | setup -41.8 ps at SS; hold -38.3 ps at SS, -19.1 ps at FF (`make flat-timing`) | top-route-6 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps | port skew 125.3 ps at SS at 2 of 1,090 port registers (ingress_valid, hdr_out_valid), clock slew 102.7 ps at 50 pins (sign-off, clocks) | top-route-6 |
| Tap spread at SS and FF | 15 ps | 0.4 ps at SS, 0.3 ps at FF (flat timing, `check_tap_spread`) | top-route-6 |
| Clock skew | 100 ps | 242.5 ps at SS, 163.3 ps at FF (flat timing, `check_clock_skew`) | top-route-6 |
| Insertion delay | 600 ps | 696.6 ps at SS at the core reset synchronizer, 437.2 ps at FF (flat timing, `check_insertion_delay`) | top-route-6 |
| Hold buffers | under 10% of cell area | partition 5.82%, top 6.28% (`check_hold_buffers`) | stage-route-5, top-route-6 |
| SLVT share | at most 35% of cells | partition 19.10%, top 8.45% (`check_slvt`) | stage-route-5, top-route-6 |
| Partition utilization | 54% | 54.2% at floorplan, 58.26% routed (`check_partition_outline`: 53% to 60%) | stage-route-5 |
| Static IR drop | 2.0% partition, 1.0% top | partition PASS (sign-off ir); top 2.02% VDD, 3.02% VSS (flow's own analysis) | stage-route-5, top-route-6 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 26,086 a partition after global route and 24,078 top after its clock trees (taps and macros aside) | stage-route-5, top-route-6 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures come from the runs named in `runs/runs.rst`: the partition from the flow of commit `cfbd13d`
and the whole sign-off run `signoff run signoff/mat_stage.toml --record` on commit `dfd5ac8`; the
top, its sign-off checks, flat timing (`make flat-timing`) and the own checks (`make
signoff-checks`) from the flow of commit `dfd5ac8`. CI passed on commit `dfd5ac8`; later commits
change only records, documents and `signoff/pending`. Flow reports are the flow's own, at SS with 5% OCV and the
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
the top's detailed route (0 markers); the partition's sign-off of clocks, power and IR drop; the top's
setup at sign-off; the tap spread, hold-buffer share, SLVT share, partition outline and channel
widths (own checks); the equivalence of the top's netlist with its RTL, now that the top's own scan flops come after the last
stage; crossings and coverage configured; the own checks and flat timing script exist and each fails
on a bad input (`make test-check-cases`).

Open: the partition's detailed route, whose markers behind the vector pins leave routing, drc and
lvs open, and which no repair stage yet continues; the partition's setup at the vector's byte
selection and its hold and output hold; the partition's scan-enable slew and its unbuffered vector
inputs; the top's items in `signoff/pending`, among them the checks that its whole run did
not reach; flat timing's setup and hold, the clock skew and the insertion delay at SS (own checks);
the scan shift and four-state simulations on this flow (`make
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
