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

The design is not signed off. Two closure runs, each `make signoff` from a clean checkout with an
empty build folder, have failed at the partition:

- close-1 (commit `a41cfc5`) failed on bracketed pin-buffer names in the extracted parasitics,
  fixed in commit `756b6b3`, and on one M2 spacing marker at lookup 1's SRAM. Every other partition
  check passed, with setup +8.03 ps and hold +1.36 ps.
- close-2 (commit `f4effc7`) routed clean after its marker stage, and passed drc, lvs, routing,
  parasitics, power and drop, bench, coverage, mutants (30 of 30, 20 of 20 in control) and the
  outline's goal. It failed on hold at FF (-24.3 ps into lookup 2's SRAM, -2.9 ps at 292 outputs),
  port skew (68.6 ps against 44.45 ps) and clock slew at two leaf buffers (332 ps against 320 ps).
  The cause is a fault of the partition's ECO: the incremental global route routed the clock nets
  that the clock trim joined on M2 and M3 instead of the clock's M4 and M5, so that one branch came
  90 ps late. The trim now keeps the joined nets' guides from their routes, and on close-2's
  database the second ECO round then opened with hold -1.5 ps instead of -91.3 ps
  (clock-guide-trial-1); no whole build has run with it yet. `signoff/pending` lists these misses
  with their figures.

The top of close-2 was built on the failed partition up to its clock tree (setup +17.7 ps) and
stopped in its route stage, and nothing of the top was signed off in either run.

The table below is therefore still that of the last pair of builds that each signed off: the
partition stage-route-15, built by `make signoff` from a clean checkout of commit `51c68c3`, and the
top top-route-22, built by `make` with the flow of commit `dda18fb` on stage-route-15's views. Both end
**SIGNOFF PASS**, and flat timing and every own check passed on them, but they were pieced together
from two checkouts and a restart from the tap trim stage, so they do not sign off the design.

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

Figures in the table come from the runs named in `runs/runs.rst`: the partition's from
stage-route-15 and its sign-off run `signoff run signoff/mat_stage.toml --record -j 5`; the top's from
top-route-22, built by `make` with the flow of commit `dda18fb` on stage-route-15's views, its whole
sign-off run (`signoff run signoff/mat_top.toml --record -j 12`), flat timing (`make flat-timing`),
the own checks (`make signoff-checks`) and `make scan-sim four-state` on both final netlists. The
close-1 and close-2 figures in the text come from those runs' own reports (`runs/runs.rst`), at
commits `a41cfc5` and `f4effc7`. `signoff` is version 1.6d. The bench, coverage and mutant figures
of the table are from the RTL of commit `301427a`; close-1's and close-2's are from the RTL of
commit `0c1edd2` with the bench as it stood before commit `459a2e7`, and the mutant text above from
the bench of commit `459a2e7`.

RTL freeze: the RTL of commit `95f1cab` was frozen. Commit `301427a` changed it for two reasons from
the report of top-route-3: the counter results are now collected per stage, and each partition has
its own reset registers. Commit `0c1edd2` changed one condition for a reason from crossing-probe-1:
the ring nodes' core side copies the ring command only outside a core reset, where before it also
loaded at the first edge of a core reset. A later RTL change needs a reason from a report, a review
or a failing test. Coverage runs in CI.

Closed: the specification, interface and review documents, the review repeated at ten lookups; the
reference model and the self-checking testbench, which holds every reset at exactly its minimum
length and places resets in each cycle of a command's handshake (specification, section Testbench);
the checker of the ring nodes' command copy, which passes on this RTL in all twelve runs
(crossing-probe-2); the model checking of the ring handshake and the
counter pipeline (`make model`); the RTL of both levels at full size; constraints by mode; the flow
from synthesis to GDS at both levels on the outlines fixed at freeze, with scan flops swapped in and
chains stitched by location, the H-tree laid by `flow/mat_top/htree.tcl` on every build, the
partition's tree balanced branch by branch, and port budgets derived from the tree with the clock
slew at the taps (`scripts/port_budgets.tcl`); the timing ECO of each level on the routed database,
with clock trim marks that follow the measured arrivals; the partition's views at the delivered
clock slew, read by the top with the derates that view-probe-1 measured against flat timing; the
hand-off views (`make views`, read back by `make check-views`); flat timing with each boundary's
worst paths, the views' boundary timing beside it, and the budgets' tree check (`check-budgets`);
the own checks and flat timing script, each seen to fail on a bad input (`make test-check-cases`,
`make test-views-cases`).

Open:

- One whole `make signoff` from a clean checkout that passes everything. close-1 and close-2 failed
  at the partition, as above. A whole build takes about six hours on this machine, the partition
  four of them.
- The ECO's routing of the clock nets that the trim joins. The kept guides (clock-guide-trial-1) have
  not been run in a whole build.
- Router markers beside the SRAMs: close-1 ended with one at lookup 1's SRAM. In close-2 the M2
  obstruction along the SRAMs' edges did not prevent them (one of its two markers was against the
  obstruction itself), and the marker stage cleared both in its first try.
- Thin hold margins at the partition's outputs at FF: +1.36 ps in close-1, and the ECO's hold repair
  stops short of its margin on the routed wires (RSZ-0064) in both runs.
- The flow repeats exactly on one machine but not across machines (repeat-probe-1), so each build is
  a new layout; the specification, section Margins, sizes the margins for that from the spread
  between earlier layouts. The ECO's global route of close-2 repeated exactly at 4 threads against 6.
- Release 1.0 has not been made (below).
- One mutant survives at the top in the sign-off runs of the RTL of commit `0c1edd2` with the bench of
  commit `459a2e7`: `take_command && core_rst_n` stuck at 1 as the load condition of `u_stage3`'s
  ring node command copy, so that the copy loads in every cycle. The core side reads the copy only
  while `cmd_valid` is high, and the ring side's command register cannot change from its capture until
  the acknowledge is seen low, so the copy equals the register whenever it is read, and no test at
  the ports can kill it. crossing-probe-2's checker, bound inside the ring nodes, fails on it in all
  twelve runs, but the sign-off command does not take a bench that reaches inside the design. The
  earlier survivors of the same kind (opcode bit 0 stuck at 0 in the top node's copy, and
  `take_command` inverted as the load condition of `core_index`) were not drawn from this RTL.

## Release 1.0

Release 1.0 has not been made. It needs a `make signoff` from a clean checkout of the release commit
that ends "signoff: every check passed", and `signoff run --release` at both levels on its results.
The flow of this commit builds the hand-off views in that run (`make views`, then `make check-views`);
the integration notes (`doc/integration.rst`) describe each view, the hand-off scripts, the clocks,
budgets, resets and power grid that the chip meets, and every weakness. Their figures are those of
top-route-22 until the release run.

## Tools

The project needs, on the path: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed
off), Yosys with its built-in `read_slang`, OpenROAD, Verilator 5, Icarus Verilog (for `make scan-sim four-state`), KLayout with its Python module, GNU make, gzip, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`),
which is used in place and never copied. `make model` also needs `rumur` (Debian package) and a C
compiler.

## Use

    make -j 4 ci              # the test command: bench, coverage, mutants, partition through placement, early sign-off
    make mat_stage-final      # partition to GDS, netlist and parasitics
    make mat_top-final        # top to GDS, on the abstract of the finished partition
    make signoff              # both levels, sign-off runs, netlist simulations, flat timing, own checks and views
    make views check-views    # hand-off views of the final databases, read back
    make model                # model checking of the ring handshake and counter pipeline

`build/` holds every product and is not committed. The stages rebuild when the content of their inputs
changes.
