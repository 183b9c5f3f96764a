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
`signoff` run (stage-route-14, top-route-20). Flat timing across both levels, which the command does
not measure, meets setup and hold at SS and FF in both modes, and every target that the project's
own checks measure is met: clock skew 69.9 ps at SS and 86.5 ps at FF against 100 ps, insertion
delay 590.5 ps at SS against 600 ps, tap spread 2.8 ps at SS and 4.0 ps at FF against 15 ps.
`signoff/pending` lists none of them any more.

Clock trims on the routed databases, new with commit `e000966`, closed the skew and insertion.
In the previous build (stage-route-13, top-route-19) the partition's own clock pins spanned 125.0 ps
at SS, its SRAM clocks first and the branches behind the long level-two wires of its tree's south
half last, and the top's registers came up to 670.0 ps after the clock port. Each ECO round of the
partition now takes balance cells out of late branches and puts cells beside early SRAM clock pins
(`flow/scripts/clock_trim.tcl`); the top's ECO first gives the H-tree's branch buffers their tap
trim flavours, then gives every buffer of its register tree SLVT and raises, from the leaves up, the
flavour of each buffer with early registers behind it, and puts delay cells ahead of leaves that
stay early. The specification's section on clocks gives the marks and their reasons.

The partition: stage-route-14 is the partition that `make` builds from a clean checkout (synthesis to
detailed route with the flow of commit `0ca4623`, whose scripts up to the detailed route are the
same as this commit's; the ECO rounds, the slew trim and the final stage with this commit's). Its
whole `signoff` run (`--record`) ends SIGNOFF PASS with 27 checks passed: setup +2.36 ps at SS (at
an output; +20.2 ps between registers) and hold +1.00 ps at FF in both modes, no pin over the 320 ps
slew limit, no router marker, drc and lvs clean, 66.39 mW and 0.75% static drop. Alone, its core
clock pins span 306.8 to 373.6 ps at SS and 205.7 to 255.0 ps at FF.

The top: top-route-20 is the top that `make` builds with this commit on stage-route-14's views.
Its whole `signoff` run (`--record`) ends SIGNOFF PASS with 29 checks passed: setup +13.25 ps at SS
(u_stage1's match hit into u_packet_bank1) and hold +0.001 ps at FF (a scan input among the top's
counter registers), both modes, on the partition's views; static drop 0.70% on VDD and 0.81% on
VSS; port skew 11.9 ps at SS; clock slew 43.4 ps at TT; drc, lvs, routing, power (337.91 mW) and
levels, which reads the partition's SIGNOFF PASS. Its ECO gave the H-tree's west branch SLVT and its
east branch LVT (tap spread 4.0 ps), and its register tree's buffers RVT (208), SLVT (125) and LVT
(4), with three delay cells ahead of early leaves.

Flat timing: the worst setup is +15.8 ps at SS (u_stage1's match hit into u_packet_bank1), the worst
hold +0.5 ps at SS (u_stage3's vector out into the egress column) and +0.0 ps at FF (between two of
the top's rule counters). The hold margins are thinner than before the trims (+9.5 ps at SS and
+2.8 ps at FF in top-route-19); both paths were read, their cause not analysed further.

<img src="runs/pictures/mat_top_route_20.png" alt="mat_top routed, top-route-20" width="480">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.124 G headers/s | 1.125 G headers/s (4,000 headers in 4,000 cycles) | bench `+test=workload` |
| Latency, port to port | at most 27 cycles, identical | 26 cycles for every header | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20; partition 30 of 30, 19 of 20 (RTL of commit `301427a`) | `signoff run`, mutants; stage-route-14, top-route-20 |
| Partition routing | no router marker | 0 markers; drc and lvs pass (sign-off) | stage-route-14 |
| Partition setup and hold (SS, FF, 5% OCV) | no negative slack | setup +2.36 ps at SS, hold +1.00 ps at FF, both modes (sign-off, slack) | stage-route-14 |
| Partition slew | 320 ps | PASS (sign-off, electrical): 319.3 ps at worst, after the slew trim stage | stage-route-14 |
| Partition clocks, power, IR | sign-off's clocks; 2.0% static drop | PASS (sign-off): port skew 24.6 ps, 66.39 mW, 0.75% (5.27 mV) | stage-route-14 |
| Top setup (SS, extracted) | no negative slack | +13.25 ps, both modes (sign-off, slack) | top-route-20 |
| Top hold | no negative slack | +0.001 ps at FF, +6.34 ps at SS (sign-off, slack) | top-route-20 |
| Top slew | 320 ps | PASS (sign-off, electrical) | top-route-20 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps | PASS: port skew 11.9 ps at SS, clock slew 43.4 ps at TT (sign-off, clocks) | top-route-20 |
| Top routing | no router marker | PASS (sign-off, routing): 0 markers after the ECO | top-route-20 |
| Top DRC and LVS | no violation | PASS (sign-off, drc and lvs) | top-route-20 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.75%; top VDD 0.70% (4.91 mV at u_stage2), VSS 0.81% (5.65 mV at a ring clock buffer in the strip) (sign-off ir) | stage-route-14, top-route-20 |
| Flat timing (both levels, 5% OCV) | no negative slack | setup +15.8 ps at SS; hold +0.5 ps at SS, +0.0 ps at FF; both modes (`make flat-timing`, `check_flat_slack`) | top-route-20 |
| Tap spread at SS and FF | 15 ps | 2.8 ps at SS, 4.0 ps at FF (`check_tap_spread`); 17.3 ps at SS before the tap trim (top-route-18) | top-route-20 |
| Clock skew | 100 ps | 69.9 ps at SS, 86.5 ps at FF (`check_clock_skew`); 183.6 ps and 107.6 ps before the clock trims (top-route-19) | top-route-20 |
| Insertion delay | 600 ps | 590.5 ps at SS (u_stage2's u_bitmap_delay registers), 417.1 ps at FF (`check_insertion_delay`); 670.0 ps at SS before the clock trims (top-route-19) | top-route-20 |
| Hold buffers | under 10% of cell area | partition 6.18%, top 8.56% (`check_hold_buffers`) | stage-route-14, top-route-20 |
| SLVT share | at most 35% of cells | partition 19.32%, top 8.69% (`check_slvt`) | stage-route-14, top-route-20 |
| Partition utilization | 54% | 54.2% at floorplan, 58.29% routed (`check_partition_outline`: 53% to 60%) | stage-route-14 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 25,937 a partition and 24,952 top (as `check_slvt` counts them) | stage-route-14, top-route-20 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures come from the runs named in `runs/runs.rst`: the partition's from stage-route-14 and its
whole sign-off run `signoff run signoff/mat_stage.toml --record -j 6`; the top's from top-route-20,
built by `make` with the flow of commit `e000966` on stage-route-14's views, its whole sign-off run
(`signoff run signoff/mat_top.toml --record -j 10`), flat timing (`make flat-timing`), the own checks
(`make signoff-checks`) and `make scan-sim four-state` on both final netlists. Flow reports are the
flow's own, at SS with 5% OCV and the specification's uncertainty; `signoff` is version 1.6d. The
bench, coverage and mutant figures are from `signoff` on the RTL of commit `301427a`, which is
unchanged since.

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
unchanged route, with the clock trims of both levels; the partition's GDS, abstract and timing views
(one session a corner); the whole sign-off of both levels, SIGNOFF PASS (stage-route-14,
top-route-20); flat timing across both levels at SS and FF in both modes, the tap spread, clock skew
and insertion delay, hold-buffer share at both levels, SLVT share, partition outline and channel
widths (own checks, top-route-20); the scan shift simulation of every chain of both levels on their
final netlists and the four-state simulation (`make scan-sim four-state`, on stage-route-14's and
top-route-20's netlists); the own checks and flat timing script exist and each fails on a bad input
(`make test-check-cases`).

Open: the margins that the clock trims left are thin: the top's hold +0.001 ps at FF in its
sign-off, flat hold +0.0 ps at FF and +0.5 ps at SS, the partition's output setup +2.36 ps, and the
insertion 9.5 ps under its limit; the partition's
trim marks are fixed numbers that count on the H-tree's tap arrival of about 210 ps at SS, and the
top's on the partitions' span, so a change to either moves them. One mutant survives at the top (opcode bit 0 stuck at 0 in the top node's core-side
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
