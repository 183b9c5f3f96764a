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

The design is **not signed off**: the partition is, the top is not. Both levels have been taken to
GDS with the flow's timing ECO, which keeps the stored global routes, the wires of every unchanged net
and the place of every unchanged cell, routes only the nets that it changed, and runs the detailed
route again in a new process after a pin without access point.

The partition: stage-route-12 is the partition that `make` builds from a clean checkout (synthesis to
detailed route with the flow of commit `0ca4623`, the ECO rounds and the final stage with commit
`d720c27`'s, whose earlier scripts are the same). Its whole `signoff` run (`--record`) ends
**SIGNOFF PASS** with 27 checks passed: setup +3.24 ps at SS and hold +0.42 ps at FF in both modes,
no pin over the 320 ps slew limit, no router marker, drc and lvs clean, 66.45 mW and 0.87% static
drop. Nothing of the partition is on the pending list.

The top: top-route-15 is the top that `make` builds on stage-route-12's views, with the flow of
commit `556cd73`. Its whole `signoff` run (`--record`) ends SIGNOFF OPEN with one check open on the
pending list, ir: the static drop is 1.03% on VDD (at u_byte_bank0's register file) and 1.33% on
VSS (at u_stage0's centre) against 1.0%. Everything else passes, among it setup (+12.5 ps at SS) and
hold (+4.76 ps) on the partition's views, slew, clocks, routing, drc (the supply stacks' V7 arrays
now have their M7 enclosure), lvs, power (337.9 mW) and levels, which reads the partition's
SIGNOFF PASS. Across both levels, flat timing misses setup by 3.7 ps at SS and hold by 19.9 ps at
SS, at the egress registers behind u_stage3's outputs, and by 3.7 ps at FF; the clock skew (173.4 ps
at SS) and the insertion delay at SS (646.1 ps, at a register file's read clock) miss too (own
checks). By the reading in runs (top-route-15), the hold miss at SS follows from the partition's
views, which give each output one clock-to-output, the late one, so the top repairs hold behind the
outputs on a data arrival about 35 ps later than flat timing's early path. Every known miss stands in `signoff/pending`.

Earlier tops: top-route-12 on stage-route-9's views, whose whole run was open on hold at one
register file input, the drop, the V7 enclosures and levels; top-route-14, the ECO of top-route-13
run again with its detailed route in a new process, which ended with 0 markers where the retry in
the same session had stalled at 382.

<img src="runs/pictures/mat_top_route_15.png" alt="mat_top routed, top-route-15" width="480">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.124 G headers/s | 1.125 G headers/s (4,000 headers in 4,000 cycles) | bench `+test=workload` |
| Latency, port to port | at most 27 cycles, identical | 26 cycles for every header | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20; partition 30 of 30, 19 of 20 (RTL of commit `301427a`) | `signoff run`, mutants; stage-route-12, top-route-15 |
| Partition routing | no router marker | 0 markers; drc and lvs pass (sign-off) | stage-route-12 |
| Partition setup and hold (SS, FF, 5% OCV) | no negative slack | setup +3.24 ps at SS, hold +0.42 ps at FF, both modes (sign-off, slack) | stage-route-12 |
| Partition slew | 320 ps | PASS (sign-off, electrical); the flow's own extraction read 319.8 ps at most | stage-route-12 |
| Partition clocks, power, IR | sign-off's clocks; 2.0% static drop | PASS (sign-off): 66.45 mW, 0.87% (6.08 mV) | stage-route-12 |
| Top setup (SS, extracted) | no negative slack | +12.5 ps, both modes at SS, TT and FF (sign-off, slack) | top-route-15 |
| Top hold | no negative slack | +4.76 ps (sign-off, slack) | top-route-15 |
| Top slew | 320 ps | PASS (sign-off, electrical) | top-route-15 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps | PASS (sign-off, clocks) | top-route-15 |
| Top routing | no router marker | PASS (sign-off, routing): 1 marker after the ECO, 0 after the markers stage | top-route-15 |
| Top DRC and LVS | no violation | PASS (sign-off, drc in 366 of 1,829 windows, and lvs) | top-route-15 |
| Flat timing (both levels, 5% OCV) | no negative slack | setup -3.7 ps at SS; hold -19.9 ps at SS (u_stage3's outputs to the egress registers), -3.7 ps at FF (`make flat-timing`) | top-route-15 |
| Tap spread at SS and FF | 15 ps | 4.3 ps at SS, 3.6 ps at FF (`check_tap_spread`) | top-route-15 |
| Clock skew | 100 ps | 173.4 ps at SS, 111.9 ps at FF (`check_clock_skew`) | top-route-15 |
| Insertion delay | 600 ps | 646.1 ps at SS at a register file's read clock, 441.1 ps at FF (`check_insertion_delay`) | top-route-15 |
| Hold buffers | under 10% of cell area | partition 6.17%, top 8.46% (`check_hold_buffers`) | top-route-15 |
| SLVT share | at most 35% of cells | partition 19.40%, top 8.17% (`check_slvt`) | top-route-15 |
| Partition utilization | 54% | 54.2% at floorplan, 58.29% routed (`check_partition_outline`: 53% to 60%) | stage-route-12 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.87% (sign-off ir); top VDD 1.03% at u_byte_bank0's register file, VSS 1.33% at u_stage0 (sign-off ir) | stage-route-12, top-route-15 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 25,942 a partition and 24,897 top (as `check_slvt` counts them) | stage-route-12, top-route-15 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures come from the runs named in `runs/runs.rst`: the partition's from stage-route-12, built by
`make` with the flow of commit `d720c27` (its stages up to the detailed route unchanged since commit
`0ca4623`, with which they ran), and its whole sign-off run `signoff run signoff/mat_stage.toml
--record`; the top's from top-route-15, built by `make` with the flow of commit `556cd73` on
stage-route-12's views, its whole sign-off run (`signoff run signoff/mat_top.toml --record -j 8`),
flat timing (`make flat-timing`) and the own
checks (`make signoff-checks`) on those views. Flow reports are the flow's own, at SS with 5% OCV and
the specification's uncertainty; `signoff` is version 1.6d. The bench, coverage and top mutant
figures are from `signoff` on the RTL of commit `301427a`, which is unchanged since.

RTL freeze: the RTL of commit `95f1cab` was frozen. Commit `301427a` changed it for two reasons from
the report of top-route-3: the counter results are now collected per stage, and each partition has
its own reset registers. The RTL has not changed since. A later RTL change needs a reason from a
report, a review or a failing test. Coverage runs in CI.

Closed: the specification, interface and review documents; the reference model and the self-checking
testbench; the model checking of the ring handshake and the counter pipeline (`make model`); the RTL
of both levels at full size; constraints by mode; the flow from synthesis to GDS at both levels, with
scan flops swapped in and chains stitched by location, the H-tree laid by `flow/mat_top/htree.tcl` on
every build, the partition's tree balanced branch by branch, and port budgets derived from the tree
(`scripts/port_budgets.tcl`); the timing ECO of each level on the routed database, on parasitics
extracted in a session of their own, keeping every unchanged route; the partition's GDS, abstract and
timing views (one session a corner); the partition's whole sign-off, SIGNOFF PASS (stage-route-12,
built from a clean checkout's flow); every check of the top's whole sign-off but its static drop:
setup and hold on the partition's views, slew, routing, clocks (port skew and clock slew), drc, lvs,
power, grid and levels (top-route-15); the tap spread, hold-buffer share at both levels, SLVT
share, partition outline and channel widths (own checks); the equivalence of the top's netlist with
its RTL; crossings and coverage configured; the scan shift simulation of every chain of both levels
on their final netlists (stage-route-5, top-route-6) and the four-state simulation (`make scan-sim
four-state`); the own checks and flat timing script exist and each fails on a bad input (`make
test-check-cases`).

Open: the top's static drop, 1.03% on VDD and 1.33% on VSS against 1.0% (top-route-15; by the reading
of grid-probes, the drop at a partition's centre follows the run along its M5 pin to the nearest
stacks, 0.7 um away on VDD and 2.0 um on VSS); flat timing's hold at SS behind the partitions' outputs, where the partition's
views give one clock-to-output for early and late paths, and its setup and hold misses of 3.7 ps;
the clock skew and the insertion delay at SS, now set by the register files' clocks (own checks). A
top with M8 straps of 0.8 um every 2.7 um, which brings the nearest stacks of both supplies within
0.7 um of u_stage0's centre, took VSS to 0.98% but VDD to 1.19% at u_stage2 (grid-trial-1, not
kept). One mutant survives at the top (opcode bit 0 stuck at 0
in the top node's core-side copy), which the sign-off command's proof did not decide within its time
limit, and one in the partition's run (`take_command` inverted as the load condition of
`core_index`, so that the copy follows the command register in every cycle but the one that takes the
command). By reasoning, not by a proof, the second cannot be seen at the ports: the ring side holds
the command registers from before it raises the request, which reaches the core side through a
two-flop synchronizer, until the handshake ends, and the core side uses `core_index` only while
`cmd_valid` is high, inside that window. By the same kind of reasoning the first cannot be seen
either: at the top node only a read request (opcode 0x02) and a counter clear (0x04) start the
handshake whose request loads the copy, both with bit 0 at 0, and the counter access reads the copy
only to compare it with the clear opcode. Neither has a test that kills it. The plan's review has not been repeated for the
change to ten lookups.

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
