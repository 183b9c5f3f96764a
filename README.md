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

The top: top-route-12 is built on stage-route-9's views with the flow of commit `531ece5`. Its sign-off
was first run check by check (`--only`). The lvs check, whose process had grown past this machine's
48 GB on top-route-6 and top-route-7, passed in 370 s when run again on top-route-12, tracing the
partitions to their pins (their insides are the partition's own run's), so the `tool:` rows for lvs
and the run's record are gone. The whole run of the top (`--record`) ends SIGNOFF OPEN: 25 checks pass,
and ir, drc, slack and levels are open on the pending list. Routing, lvs, slew, clocks, power and
the grid pass; hold misses by 0.54 ps at FF at one register file input, the static drop is 1.03% (VDD) and 1.33% (VSS) against 1.0%, and DRC is open at
the supply stacks' V7 end cuts. Flat timing across both levels misses setup by 20.1 ps and hold by
12.1 ps, and the clock skew and the insertion delay at SS miss (own checks). A top on
stage-route-10's views (top-route-13) was stopped in its ECO: after a pin without access point the
detailed router, run again in the same session, stalled at 382 markers; run again in a new process,
the same ECO ended with 0 markers, setup +13.1 ps and hold +2.7 ps (top-route-14, no sign-off). Every known miss stands in
`signoff/pending`.

<img src="runs/pictures/mat_top_route_12.png" alt="mat_top routed, top-route-12" width="480">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.124 G headers/s | 1.125 G headers/s (4,000 headers in 4,000 cycles) | bench `+test=workload` |
| Latency, port to port | at most 27 cycles, identical | 26 cycles for every header | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20 (commit `301427a`); partition 30 of 30, 19 of 20 | `signoff run`, mutants; stage-route-12 |
| Partition routing | no router marker | 0 markers; drc and lvs pass (sign-off) | stage-route-12 |
| Partition setup and hold (SS, FF, 5% OCV) | no negative slack | setup +3.24 ps at SS, hold +0.42 ps at FF, both modes (sign-off, slack) | stage-route-12 |
| Partition slew | 320 ps | PASS (sign-off, electrical); the flow's own extraction read 319.8 ps at most | stage-route-12 |
| Partition clocks, power, IR | sign-off's clocks; 2.0% static drop | PASS (sign-off): 66.45 mW, 0.87% (6.08 mV) | stage-route-12 |
| Top setup (SS, extracted) | no negative slack | met in both modes at SS, TT and FF (sign-off, slack) | top-route-12 |
| Top hold | no negative slack | -0.54 ps at FF, 1 endpoint (u_packet_bank0's register file input wdata_in[8]) (sign-off, slack) | top-route-12 |
| Top slew | 320 ps | PASS (sign-off, electrical) | top-route-12 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps | PASS (sign-off, clocks) | top-route-12 |
| Top routing | no router marker | PASS (sign-off, routing) | top-route-12 |
| Top DRC and LVS | no violation | 458 V7 enclosures at the supply stacks' V7 end cuts, in sampled windows, and nothing else (sign-off, drc); lvs PASS (`--only lvs`, 370 s) | top-route-12 |
| Flat timing (both levels, 5% OCV) | no negative slack | setup -20.1 ps at SS (u_stage2's match_hit register to u_packet_bank2); hold -12.1 ps at FF (ingress registers to u_stage0's vector register) (`make flat-timing`) | top-route-12 |
| Tap spread at SS and FF | 15 ps | 6.7 ps at SS, 5.7 ps at FF (`check_tap_spread`) | top-route-12 |
| Clock skew | 100 ps | 137.8 ps at SS, 132.4 ps at FF (`check_clock_skew`) | top-route-12 |
| Insertion delay | 600 ps | 612.0 ps at SS at a strip register, 444.4 ps at FF (`check_insertion_delay`) | top-route-12 |
| Hold buffers | under 10% of cell area | partition 6.17%, top 6.90% (`check_hold_buffers`) | top-route-12 |
| SLVT share | at most 35% of cells | partition 18.97%, top 8.39% (`check_slvt`) | top-route-12 |
| Partition utilization | 54% | 54.2% at floorplan, 58.29% routed (`check_partition_outline`: 53% to 60%) | top-route-12 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.87% (sign-off ir); top VDD 1.03% at u_byte_bank0's register file, VSS 1.33% at u_stage0 (sign-off ir) | stage-route-12, top-route-12 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 25,923 a partition and 24,300 top at the end (fillers and taps aside) | top-route-12 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures come from the runs named in `runs/runs.rst`: the partition's from stage-route-12, built by
`make` with the flow of commit `d720c27` (its stages up to the detailed route unchanged since commit
`0ca4623`, with which they ran), and its whole sign-off run `signoff run signoff/mat_stage.toml
--record`; the top's from the flow of commit `531ece5` on stage-route-9's
views, its sign-off checks (`signoff run signoff/mat_top.toml --only
slack,electrical,clocks,routing,power,ir,drc,grid`, then `--only lvs`) and its whole run
(`signoff run signoff/mat_top.toml --record`), flat timing (`make flat-timing`) and the own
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
built from a clean checkout's flow); the top's setup, slew, routing, clocks (port skew and clock slew),
power, grid and lvs at sign-off (top-route-12, whole run); the tap spread, hold-buffer share at both levels, SLVT
share, partition outline and channel widths (own checks); the equivalence of the top's netlist with
its RTL; crossings and coverage configured; the scan shift simulation of every chain of both levels
on their final netlists (stage-route-5, top-route-6) and the four-state simulation (`make scan-sim
four-state`); the own checks and flat timing script exist and each fails on a bad input (`make
test-check-cases`).

Open: the top's hold at one register file input, its static drop at both supplies, and the V7
enclosure at the supply stacks' end cuts, where the cuts stand 90 nm apart so that the M6 pads keep
their spacing (top-route-12); flat timing's setup between a partition's match output and the top's
counters and hold from the ingress registers into u_stage0, the clock skew and the insertion delay
at SS (own checks); the top on stage-route-12's views (top-route-15, running), whose flow gives the
V7 arrays their M7 enclosure, writes the partition's views at the clock slew of the taps, and repairs
hold with 8 ps of margin. One mutant survives at the top (opcode bit 0 stuck at 0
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
