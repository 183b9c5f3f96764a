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

The design is not signed off. No `make signoff` from a clean checkout has yet ended "signoff: every
check passed" at both levels.

The newest closure run, close-4, is `make signoff` from a clean checkout of commit `6bb151c` with an
empty build folder, on a machine new to the project, so its partition is a new layout that parts
from close-3's at the detailed route (runs/runs.rst, close-4). The partition was built in 1 h 53 min.
Its sign-off passed 28 checks and failed one, slack: output setup was -2.3 ps at SS at 54 of the 587
outputs (vec_out_data[479] worst). Hold was +0.38 ps at FF, port skew 20.2 ps, worst slew 316.2 ps,
IR drop 1.15%, 66.61 mW, and the bench, coverage, mutants and record passed. The flow had read the
same outputs at +3.0 ps, because it times SS and FF in one session, where the reference register of
the output budgets arrives about 8 ps later at SS than in the sign-off's session of SS alone. The
port timing trim of commit `c0bb4ec` now times each corner alone and speeds up the output paths
under 4 ps by their threshold voltages. On a copy of close-4's partition it brought output setup to
+3.6 ps, and the sign-off's slack, clocks and electrical checks passed (ports-trial-1). The other
checks were not run on that database, and no whole build has run with the stage.

The top of close-4 was built in 1 h 59 min at 12 threads on the partition as it stood, without the
trim. Its sign-off passed 29 checks (setup +9.0 ps at SS, hold +4.9 ps at FF, port skew 15.8 ps,
IR drop 0.77%, 338.8 mW, mutants 29 of 30 and 20 of 20, record 19 of 19) and failed only levels,
which reads the partition's failed sign-off. Flat timing met every boundary: setup +7.8 ps and hold
+7.2 ps at SS, hold +0.2 ps at FF. The ingress, which missed setup by 23.1 ps in close-3, keeps 92.0 ps, since the views now read
the partitions' input setup 3.8 to 7.4 ps worse than flat timing at SS (close-3: 50.6 to 57.1 ps
better). Every own check passed, the budgets' tree check included (tap spread 4.6 ps against 7 ps).
The scan chains of both netlists and the four-state simulation passed.

So no layout signs off at both levels yet. The next closure run needs a whole build with the port
timing trim. close-4's `make signoff` took 5 h 1 min on this machine: the partition 1 h 53 min, the
top 1 h 59 min, then the sign-offs, simulations, own checks and views 1 h 8 min.

Earlier closure runs: close-1 (commit `a41cfc5`) failed on bracketed names in the parasitics and one
marker; close-2 (commit `f4effc7`) failed at the partition on hold, port skew and clock slew from
the ECO's routing of the clock nets that the trim joined; close-3 (commit `e760602`) signed off both
levels only through a second sign-off run of the partition, and missed flat setup at the ingress by
23.1 ps.

The table below gives close-4's figures at both levels, and marks its misses.

<img src="runs/pictures/mat_top_close_4.png" alt="mat_top routed, close-4" width="480">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.124 G headers/s | 1.125 G headers/s (4,000 headers in 4,000 cycles) | bench `+test=workload` |
| Latency, port to port | at most 27 cycles, identical | 26 cycles for every header | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | `signoff run`, mutants; close-4 |
| Partition routing | no router marker | 0 markers; drc and lvs pass (sign-off) | close-4 |
| Partition setup and hold (SS, FF, 5% OCV) | no negative slack | **MISS**: output setup -2.3 ps at SS at 54 of 587 outputs; hold +0.38 ps at FF, both modes (sign-off, slack). With the port timing trim: output setup +3.6 ps, hold +0.38 ps (ports-trial-1) | close-4 |
| Partition slew | 320 ps | PASS (sign-off, electrical): 316.2 ps at worst | close-4 |
| Partition clocks, power, IR | sign-off's clocks; 2.0% static drop | PASS (sign-off): port skew 20.2 ps, 66.61 mW, VDD 1.15% (8.04 mV), VSS 0.87% | close-4 |
| Top setup (SS, extracted) | no negative slack | +9.0 ps, both modes (sign-off, slack) | close-4 |
| Top hold | no negative slack | +4.9 ps at FF, +7.2 ps at SS (sign-off, slack) | close-4 |
| Top slew | 320 ps | PASS (sign-off, electrical): 316.3 ps at worst | close-4 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps | PASS: port skew 15.8 ps at SS, clock slew 39.5 ps at TT (sign-off, clocks) | close-4 |
| Top routing | no router marker | PASS (sign-off, routing): 0 markers after the ECO | close-4 |
| Top DRC and LVS | no violation | PASS (sign-off, drc and lvs) | close-4 |
| Static IR drop | 2.0% partition, 1.0% top | partition VDD 1.15%, VSS 0.87%; top VDD 0.70% (4.92 mV at u_stage2), VSS 0.77% (5.42 mV) (sign-off ir) | close-4 |
| Flat timing (both levels, 5% OCV) | no negative slack | setup +7.8 ps at SS; hold +7.2 ps at SS, +0.2 ps at FF; ingress setup +92.0 ps; both modes (`check_flat_slack`) | close-4 |
| Tap spread at SS and FF | 15 ps | 4.7 ps at SS, 4.3 ps at FF (`check_tap_spread`) | close-4 |
| Tap spread against the port budgets | 7 ps, as the partition's port budgets assume | 4.6 ps; tree OCV 12.8 ps against 14.0 ps (`check_budgets`) | close-4 |
| Clock skew | 100 ps | 77.2 ps at SS, 86.3 ps at FF (`check_clock_skew`) | close-4 |
| Insertion delay | 600 ps | 591.5 ps at SS (u_byte_bank3's register file), 416.5 ps at FF (`check_insertion_delay`) | close-4 |
| Hold buffers | under 10% of cell area | partition 8.44% (3,354 hold cells: 2,835 of repair_timing, 519 beside the key registers, 0 before the outputs), top 8.08% (2,824) (`check_hold_buffers`) | close-4 |
| SLVT share | at most 35% of cells | partition 19.42%, top 10.13% (`check_slvt`) | close-4 |
| Partition utilization | 54% | 58.44% routed (`check_partition_outline`) | close-4 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 26,228 a partition and 24,746 top (as `check_slvt` counts them) | close-4 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures in the table come from close-4 in `runs/runs.rst` (commit `6bb151c`): its partition's and
top's sign-off runs as `make signoff` ran them (`signoff run signoff/mat_stage.toml -j 3` and
`signoff run signoff/mat_top.toml -j 8`), flat timing and the own checks of the same run, and the
partition's sign-off slack on ports-trial-1 (commit `c0bb4ec`) where a row names it. The close-1 to
close-4 figures in the text come from those runs' own reports (`runs/runs.rst`), at commits
`a41cfc5`, `f4effc7`, `e760602` and `6bb151c`. `signoff` is version 1.6d. The bench, coverage and
mutant figures are close-4's, from the RTL of commit `0c1edd2` and the bench of commit `459a2e7`.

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
with clock trim marks that follow the measured arrivals; the partition's views at the delivered clock slew, read by the top with the
derates that view-probe-1 measured against flat timing and the setup uncertainty at the partitions'
clock pins that close-3's flat timing called for; the hold cell count over every insertion step; the
hand-off views (`make views`, read back by `make check-views`); flat timing with each boundary's
worst paths, the views' boundary timing beside it, and the budgets' tree check (`check-budgets`);
the own checks and flat timing script, each seen to fail on a bad input (`make test-check-cases`,
`make test-views-cases`).

Open:

- No whole `make signoff` from a clean checkout has passed everything yet. The newest, close-4,
  missed two checks, each a row of `signoff/pending`: the partition's slack (output setup -2.3 ps at
  SS at 54 of the 587 outputs) and the top's levels, which reads the partition's failed report. The
  port timing trim (commit `c0bb4ec`) that is meant to correct the partition's miss has run on a copy
  of close-4's partition only (ports-trial-1).
- The routed H-tree's west and east taps land apart by a different amount in each layout: 26.8 ps
  at SS in close-3, where the tap trim left 9.2 ps at FF, and 5.1 ps in close-4. The clock tree
  stage has them equal on estimated wires, and the cause in the routed wires has not been found.
- The top's ECO route stops at pins without access point (DRT-1231) and runs again in a new
  process: twice in close-3 (about 30 minutes each), once in close-4 (9 minutes).
- Thin margins: the partition's hold at FF is +0.38 ps in close-4 (`u_ring_node.core_data[83]` to
  lookup 2's `wd_in[83]`), the same path that flat timing reads at +0.2 ps, and its worst slew is
  316.2 ps against 320 ps. The ECO's hold repair stops short of its margin on the routed wires
  (RSZ-0064).
- The flow repeats exactly on one machine but not across machines (repeat-probe-1), so each build is
  a new layout; the specification, section Margins, sizes the margins for that from the spread
  between earlier layouts. close-4 ran on a new machine, and its partition parted from close-3's at
  the detailed route.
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
