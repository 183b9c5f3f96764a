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

## Status

Both levels pass the sign-off command, and flat timing and every target that the project's own
checks measure are met on the same builds. The partition, stage-route-15, is the one that
`make signoff` built from a clean checkout, and ends **SIGNOFF PASS**. The top, top-route-22, ends
**SIGNOFF PASS** on its views, with the flow of commit `dda18fb`. Flat timing meets setup and hold at
SS and FF in both modes, with clock skew 79.7 ps at SS and 79.2 ps at FF against 100 ps, insertion
delay 591.2 ps at SS against 600 ps and a tap spread of 4.5 ps against 15 ps. `signoff/pending` lists
nothing.

The design is not yet signed off by one whole run, though. The build from a clean checkout
(stage-route-15 by `make signoff` at commit `51c68c3`, whose build folder then served a clean
checkout of commit `82dde1d`, where `make signoff` built top-route-21) passed the command at both
levels and the netlist simulations, but missed flat hold at SS by 2.2 ps at the egress column, so it
ended "signoff: some checks failed". The partition's SS view gives the hold of
its outputs about 5.4 ps later than flat timing does. Commit `dda18fb` added a trim that gives the
egress column's clock leaves a faster flavour, and top-route-22 is `make` run again from the tap
trim stage on top-route-21's database, with its own whole sign-off, flat timing, own checks and
netlist simulations. A new run from a clean checkout builds a new layout, since the clock tree
stage's detailed placement gave a slightly different result on identical inputs (stage-route-15).

The partition: stage-route-15 was built by `make signoff` from a clean checkout of commit `51c68c3`,
whose partition flow is that of this commit. Its whole `signoff` run (`--record`) ends SIGNOFF PASS:
setup +8.81 ps at SS (at an output; +12.35 ps elsewhere, from a vector input), hold +3.02 ps at FF, both modes, no
pin over the 320 ps slew limit, no router marker, drc and lvs clean, 66.40 mW and 0.74% static drop.

The top: top-route-22 carries, after its ECO, two hold trims that change only threshold voltages
(`flow/scripts/hold_trim.tcl`). Registers that launch hold paths under 6 ps take a slower flavour,
since the ECO's detailed route moves clock wires and took up to 9.6 ps of the repair's margin in
top-route-20, and the clock leaves of registers that a partition feeds with less than 12 ps take a
faster one. Its whole `signoff` run (`--record`) ends SIGNOFF PASS with 29 checks passed: setup +7.06 ps at SS
(u_stage1's match hit into u_packet_bank1), hold +6.04 ps at FF and +7.34 ps at SS,
both modes, on the partition's views; static drop 0.70% on VDD and 0.75% on VSS; port skew 15.6 ps at SS; drc,
lvs, routing, power and levels, which reads the partition's SIGNOFF PASS.

Flat timing: the worst setup is +9.6 ps at SS (u_stage1's match hit into u_packet_bank1), the worst hold +7.3 ps at SS (the egress column) and
+1.2 ps at FF (the ingress column into u_stage0's key registers).

<img src="runs/pictures/mat_top_route_22.png" alt="mat_top routed, top-route-22" width="480">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.124 G headers/s | 1.125 G headers/s (4,000 headers in 4,000 cycles) | bench `+test=workload` |
| Latency, port to port | at most 27 cycles, identical | 26 cycles for every header | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20; partition 30 of 30, 19 of 20 (RTL of commit `301427a`) | `signoff run`, mutants; stage-route-15, top-route-22 |
| Partition routing | no router marker | 0 markers; drc and lvs pass (sign-off) | stage-route-15 |
| Partition setup and hold (SS, FF, 5% OCV) | no negative slack | setup +8.81 ps at SS, hold +3.02 ps at FF, both modes (sign-off, slack) | stage-route-15 |
| Partition slew | 320 ps | PASS (sign-off, electrical): 317.3 ps at worst | stage-route-15 |
| Partition clocks, power, IR | sign-off's clocks; 2.0% static drop | PASS (sign-off): port skew 22.4 ps, 66.40 mW, 0.74% (5.21 mV) | stage-route-15 |
| Top setup (SS, extracted) | no negative slack | +7.06 ps, both modes (sign-off, slack) | top-route-22 |
| Top hold | no negative slack | +6.04 ps at FF, +7.34 ps at SS (sign-off, slack) | top-route-22 |
| Top slew | 320 ps | PASS (sign-off, electrical) | top-route-22 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps | PASS: port skew 15.6 ps at SS, clock slew 44.1 ps at TT (sign-off, clocks) | top-route-22 |
| Top routing | no router marker | PASS (sign-off, routing): 0 markers after the ECO | top-route-22 |
| Top DRC and LVS | no violation | PASS (sign-off, drc and lvs) | top-route-22 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.74%; top VDD 0.70% (4.91 mV at u_stage2), VSS 0.75% (5.23 mV at u_stage0) (sign-off ir) | stage-route-15, top-route-22 |
| Flat timing (both levels, 5% OCV) | no negative slack | setup +9.6 ps at SS; hold +7.3 ps at SS, +1.2 ps at FF; both modes (`make flat-timing`, `check_flat_slack`); hold -2.2 ps at SS in top-route-21 | top-route-22 |
| Tap spread at SS and FF | 15 ps | 4.5 ps at SS, 4.2 ps at FF (`check_tap_spread`) | top-route-22 |
| Clock skew | 100 ps | 79.7 ps at SS, 79.2 ps at FF (`check_clock_skew`) | top-route-22 |
| Insertion delay | 600 ps | 591.2 ps at SS (u_byte_bank0's address_clear register), 413.1 ps at FF (`check_insertion_delay`) | top-route-22 |
| Hold buffers | under 10% of cell area | partition 6.16%, top 8.39% (`check_hold_buffers`) | stage-route-15, top-route-22 |
| SLVT share | at most 35% of cells | partition 19.02%, top 8.78% (`check_slvt`) | stage-route-15, top-route-22 |
| Partition utilization | 54% | 54.2% at floorplan, 58.29% routed (`check_partition_outline`: 53% to 60%) | stage-route-15 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 25,939 a partition and 24,879 top (as `check_slvt` counts them) | stage-route-15, top-route-22 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures come from the runs named in `runs/runs.rst`: the partition's from stage-route-15 and its
sign-off run `signoff run signoff/mat_stage.toml --record -j 5`; the top's from top-route-22, built by
`make` with the flow of commit `dda18fb` on stage-route-15's views, its whole sign-off run
(`signoff run signoff/mat_top.toml --record -j 12`), flat timing (`make flat-timing`), the own checks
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
unchanged route, with the clock trims of both levels and the top's hold trims; the partition's GDS,
abstract and timing views (one session a corner, without the port drivers); the sign-off of both
levels, SIGNOFF PASS (stage-route-15, top-route-22); flat timing across both levels at SS and FF in
both modes, the tap spread, clock skew and insertion delay, hold-buffer share at both levels, SLVT
share, partition outline and channel widths (own checks, top-route-22); the scan shift simulation of
every chain of both levels on their final netlists and the four-state simulation
(`make scan-sim four-state`, top-route-22); the own checks and flat timing script exist and each
fails on a bad input (`make test-check-cases`).

Open:

- One whole `make signoff` run from a clean checkout that passes everything. The last build from a
  clean checkout (top-route-21) missed flat hold at SS by 2.2 ps before the capture leaf trim.
- Thin margins: flat hold +1.2 ps at FF at the ingress column, which the top reads only through the
  partition's input view; the top's setup +7.06 ps; the insertion 8.8 ps under its limit. The
  partition's views read the hold of its outputs about 5.4 ps later than flat timing does
  (top-route-21). They assume 160 ps of slew at the clock pin, and the H-tree delivers about 129 ps
  at SS, which may be the cause. Writing the views with the measured slew changes the top's
  configuration and rebuilds the top from synthesis, and has not been run.
- The trim marks are fixed numbers: the partition's count on the H-tree's tap arrival of about
  210 ps at SS, and the top's on the partitions' span, so a change to either moves them.
- The core side's copy of the ring command register also loads at the first edge of a core reset, if
  the request is seen then (crossing-probe-1). The copy is used only while `cmd_valid` is high, so
  nothing differs at the ports, but loading it only outside reset would be the stricter design. It
  needs an RTL change and a new build of both levels, and has not been made.
- One mutant survives at the top (opcode bit 0 stuck at 0 in the top node's core-side copy), which
  the sign-off command's proof did not decide within its time limit, and one in the partition's run
  (`take_command` inverted as the load condition of `core_index`, so that the copy follows the
  command register in every cycle but the one that takes the command). A checker bound inside the
  ring nodes catches the second in every bench run (crossing-probe-1), but the sign-off command
  rejects a bench that reaches inside the design, and at the ports the mutant changes nothing. The
  first cannot be seen at the ports either: at the top node only a read request (opcode 0x02) and a
  counter clear (0x04) start the handshake whose request loads the copy, both with bit 0 at 0, and
  the counter access reads the copy only to compare it with the clear opcode. Neither has a test
  at the ports that kills it.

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
