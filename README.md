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

The design is **not signed off**. Both levels have been taken to GDS with the flow's timing ECO, which
now keeps the stored global routes, the wires of every unchanged net and the place of every unchanged
cell, and routes only the nets that it changed.

The partition: stage-route-9 and stage-route-10 are ECO runs on stage-route-8's routed database (the
route that converged once cells of four and more inputs were left out). In stage-route-10's whole
`signoff` run (`--record`), routing, drc, lvs, setup and hold pass; it ends SIGNOFF OPEN with two
items on the pending list: one metal spacing marker beside an SRAM pin, and the slew at two pins,
323.4 ps and 320.7 ps against 320 ps. stage-route-9, on whose views the top below was built, left
59 scan enable pins at up to 411.6 ps and 9 outputs 0.86 ps short of hold at FF in its own sign-off
run; stage-route-10's second ECO round cleared both. The stages before the ECO come from a working copy of commit
`c376ded`'s flow whose placement script is not the committed one (its content stamp differs), so a
`make` from a clean checkout builds a partition that no run here has built whole.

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
detailed router, run again in the same session, stalled at 382 markers. Every known miss stands in
`signoff/pending`.

<img src="runs/pictures/mat_top_route_12.png" alt="mat_top routed, top-route-12" width="480">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.124 G headers/s | 1.125 G headers/s (4,000 headers in 4,000 cycles) | bench `+test=workload` |
| Latency, port to port | at most 27 cycles, identical | 26 cycles for every header | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20 (commit `301427a`); partition 30 of 30, 19 of 20 | `signoff run`, mutants; stage-route-10 |
| Partition routing | no router marker | 1 metal spacing marker (M2, cmd_data[32] beside lookup[3]'s SRAM pin); drc and lvs pass (sign-off) | stage-route-10 |
| Partition setup and hold (SS, FF, 5% OCV) | no negative slack | setup +0.56 ps, hold +0.32 ps, both modes at SS, TT and FF (sign-off, slack); the flow read setup -1.4 ps at one endpoint | stage-route-10 |
| Partition slew | 320 ps | 323.4 ps and 320.7 ps at two pins at SS (sign-off, electrical) | stage-route-10 |
| Partition clocks, power, IR | sign-off's clocks; 2.0% static drop | PASS (sign-off) | stage-route-10 |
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
| Static IR drop | 2.0% partition, 1.0% top | partition PASS (sign-off ir); top VDD 1.03% at u_byte_bank0's register file, VSS 1.33% at u_stage0 (sign-off ir) | stage-route-10, top-route-12 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 25,923 a partition and 24,300 top at the end (fillers and taps aside) | top-route-12 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures come from the runs named in `runs/runs.rst`: the partition's from stage-route-10, whose first
ECO round is stage-route-9's (commit `531ece5`) and whose second ECO round and final stage are commit
`e719b25`'s, on stage-route-8's routed database, and its whole sign-off run `signoff run
signoff/mat_stage.toml --record`; the top's from the flow of commit `531ece5` on stage-route-9's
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
timing views (one session a corner); the partition's sign-off of routing, drc, lvs, timing, clocks,
power and IR drop (stage-route-10); the top's setup, slew, routing, clocks (port skew and clock slew),
power, grid and lvs at sign-off (top-route-12, whole run); the tap spread, hold-buffer share at both levels, SLVT
share, partition outline and channel widths (own checks); the equivalence of the top's netlist with
its RTL; crossings and coverage configured; the scan shift simulation of every chain of both levels
on their final netlists (stage-route-5, top-route-6) and the four-state simulation (`make scan-sim
four-state`); the own checks and flat timing script exist and each fails on a bad input (`make
test-check-cases`).

Open: the partition's one spacing marker beside an SRAM pin and its slew at two pins (stage-route-10);
the top's hold at one register file input, its static drop at both supplies, and the V7 enclosure at
the supply stacks' end cuts, where the cuts stand 90 nm apart so that the M6 pads keep their
spacing (top-route-12); a top on stage-route-10's views (top-route-13, running); flat timing's setup
between a partition's match output and the top's counters and hold from the ingress registers into
u_stage0, the clock skew and the insertion delay at SS (own checks); the top on stage-route-10's
views, whose ECO needs the detailed route run again in a session of its own after a pin without
access point; a full build of the partition
from a clean checkout with the current flow. One mutant survives at the top (opcode bit 0 stuck at 0
in the top node's core-side copy), which the sign-off command's proof did not decide within its time
limit, and one in the partition's run (`take_command` inverted as the load condition of
`core_index`, so that the copy follows the command register in every cycle but the one that takes the
command). By reasoning, not by a proof, the second cannot be seen at the ports: the ring side holds
the command registers from before it raises the request, which reaches the core side through a
two-flop synchronizer, until the handshake ends, and the core side uses `core_index` only while
`cmd_valid` is high, inside that window. Neither has a test that kills it. The plan's review has not been repeated for the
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
