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

The newest closure run, close-3, is `make signoff` from a clean checkout of commit `e760602` with an
empty build folder (runs/runs.rst, close-3). Its partition, built in 2 h 28 min, passed every check
of the sign-off command on its own figures: setup +13.4 ps at SS, hold +2.2 ps at FF, port skew
18.9 ps, worst slew 319.0 ps, 0 router markers, drc, lvs, 66.77 mW, IR drop 0.79%, bench 16 of 16,
coverage 100%, mutants 30 of 30 and 20 of 20. The run itself ended SIGNOFF FAIL on its lists alone:
`signoff/pending` still held close-2's rows, under which nothing failed any more, and the recorded
cell area was stage-route-15's (4,134.9 um2 against 4,007.6, over the 2% band). With the list
emptied (commit `0e03a76`) the sign-off ran again on the same build with `--record`, and ended
**SIGNOFF PASS mat_stage: 28 passed**; the record was renewed from it (commit `4db94a4`). The
kept guides of the clock nets that the trim joins cured close-2's misses: the second ECO round
opened with the clock pins at 307.3 to 378.4 ps (close-2: up to 476.8 ps) and hold -1.5 ps.

The top of close-3 was routed with 0 markers. Its ECO, after a tap trim that took the routed H-tree's
spread from 26.8 ps to 3.4 ps at SS and 9.2 ps at FF, and the tap stage's hold trim ended at setup
+10.7 ps and hold +3.2 ps, and its sign-off as `make signoff` ran it ended **SIGNOFF PASS mat_top: 30
passed** (setup +10.7 ps, hold +3.2 ps at FF, port skew 18.5 ps, IR drop 0.75%, 339.3 mW, record
within its bands). Its check of the levels read the partition's second sign-off run, the one with
the emptied list. So the layout of commit `e760602` signs off at both levels, but not in one run of
one commit: the run of record must still be made from a clean checkout of a commit whose lists are
right. After the sign-off runs, the scan chains and the four-state simulation passed. Flat timing then
failed setup at SS by -23.1 ps on one ingress path: a top hold buffer of 110.7 ps before u_stage0's
key register, which the top's repair placed over the partition's view, whose input setup reads 50 to
60 ps better than flat timing. Flat hold held (+7.7 ps at SS, +2.0 ps at FF). Of the own checks,
the budgets' tree check also missed: the tap spread at FF was 8.9 ps against the 7 ps that the port
budgets assume; tap spread, skew, insertion (586.7 ps), hold buffers, SLVT share, outline and
channels were within their limits. The run was stopped before the views (runs/runs.rst, close-3).

Earlier closure runs: close-1 (commit `a41cfc5`) failed on bracketed names in the parasitics and one
marker; close-2 (commit `f4effc7`) failed at the partition on hold, port skew and clock slew from
the ECO's routing of the clock nets that the trim joined.

The table below gives close-3's figures at both levels, and marks its misses.

<img src="runs/pictures/mat_top_close_3.png" alt="mat_top routed, close-3" width="480">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.124 G headers/s | 1.125 G headers/s (4,000 headers in 4,000 cycles) | bench `+test=workload` |
| Latency, port to port | at most 27 cycles, identical | 26 cycles for every header | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | `signoff run`, mutants; close-3 |
| Partition routing | no router marker | 0 markers; drc and lvs pass (sign-off) | close-3 |
| Partition setup and hold (SS, FF, 5% OCV) | no negative slack | setup +13.4 ps at SS, hold +2.2 ps at FF, output hold +3.6 ps at FF, both modes (sign-off, slack) | close-3 |
| Partition slew | 320 ps | PASS (sign-off, electrical): 319.0 ps at worst | close-3 |
| Partition clocks, power, IR | sign-off's clocks; 2.0% static drop | PASS (sign-off): port skew 18.9 ps, 66.77 mW, VDD 0.74%, VSS 0.79% (5.52 mV) | close-3 |
| Top setup (SS, extracted) | no negative slack | +10.7 ps, both modes (sign-off, slack) | close-3 |
| Top hold | no negative slack | +3.2 ps at FF, +7.7 ps at SS (sign-off, slack) | close-3 |
| Top slew | 320 ps | PASS (sign-off, electrical): 313.3 ps at worst | close-3 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps | PASS: port skew 18.5 ps at SS, clock slew 52.2 ps at TT (sign-off, clocks) | close-3 |
| Top routing | no router marker | PASS (sign-off, routing): 0 markers after the ECO | close-3 |
| Top DRC and LVS | no violation | PASS (sign-off, drc and lvs) | close-3 |
| Static IR drop | 2.0% partition, 1.0% top | partition VDD 0.74%, VSS 0.79%; top VDD 0.70% (4.93 mV at u_stage2), VSS 0.75% (5.26 mV at u_stage0) (sign-off ir) | close-3 |
| Flat timing (both levels, 5% OCV) | no negative slack | **MISS**: setup -23.1 ps at SS (1 endpoint, ingress_data[528] into u_stage0's key register); hold +7.7 ps at SS, +2.0 ps at FF (`check_flat_slack`) | close-3 |
| Tap spread at SS and FF | 15 ps | 3.5 ps at SS, 9.1 ps at FF (`check_tap_spread`) | close-3 |
| Tap spread against the port budgets | 7 ps, as the partition's port budgets assume | **MISS**: 8.9 ps at FF; tree OCV 12.7 ps against 14.0 ps (`check_budgets`) | close-3 |
| Clock skew | 100 ps | 71.6 ps at SS, 76.2 ps at FF (`check_clock_skew`) | close-3 |
| Insertion delay | 600 ps | 586.7 ps at SS (u_stage2's key register), 403.7 ps at FF (`check_insertion_delay`) | close-3 |
| Hold buffers | under 10% of cell area | partition 7.68%, top 9.26%, counting repair_timing's cells only (`check_hold_buffers` before it counted the partition's own hold delay cells) | close-3 |
| SLVT share | at most 35% of cells | partition 23.30%, top 9.86% (`check_slvt`) | close-3 |
| Partition utilization | 54% | 56.02% placed, 58.69% routed (`check_partition_outline`) | close-3 |
| Cells | about 24,000 a partition, 13,000 top, 110,000 in all | 25,939 a partition and 24,879 top (as `check_slvt` counts them) | stage-route-15, top-route-22 |
| SRAMs | 44 at the planned eight lookups | 52 at `LOOKUPS` = 10 | first-synthesis |

Figures in the table come from the runs named in `runs/runs.rst`: the partition's sign-off rows from
close-3 (layout of commit `e760602`) and its sign-off run again on that build from commit `0e03a76`
(`signoff run signoff/mat_stage.toml --record -j 6`); the top's sign-off rows from close-3's top and
its sign-off run as `make signoff` ran it (`signoff run signoff/mat_top.toml -j 12`, commit
`e760602`); the rows of flat timing (`make flat-timing`) and the own checks (`make signoff-checks`)
from the same run of commit `e760602`. The cell count row is stage-route-15's and top-route-22's,
since close-3's counts were not recorded. The close-1, close-2 and close-3 figures in the text come
from those runs' own reports (`runs/runs.rst`), at commits `a41cfc5`, `f4effc7` and `e760602`.
`signoff` is version 1.6d. The bench, coverage and mutant figures are close-3's, from the RTL of
commit `0c1edd2` and the bench of commit `459a2e7`; close-1's and close-2's were from the same RTL
with the bench as it stood before commit `459a2e7`.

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
  at the partition; close-3's partition signs off only in the sign-off run that followed the
  emptied pending list and the renewed record, and its top's SIGNOFF PASS read that run.
  With the partition at 12 threads it takes 2 h 28 min of a whole build on this machine, the top
  3 h 16 min after it, and the top's sign-off 46 min.
- Flat setup at the ingress: -23.1 ps at SS in close-3, from a top hold buffer that the view-based
  repair placed on a path whose setup the partition's view reads 50 to 60 ps better than flat
  timing. The top's hold repair needs to see the views' input setup as flat timing does.
- The top's tap spread at FF: 8.9 ps in close-3 against the 7 ps of the partition's port budgets
  (`check-budgets`); the tap trim balances SS (3.5 ps) at FF's expense.
- A whole `make signoff` now takes about 7.5 hours, longer than a working session on this machine
  allows for a run of record; the top's stages run at 8 threads and its ECO route restarted twice.
- The top's routed H-tree lands 26.8 ps apart between its west and east taps at SS in close-3,
  where the clock tree stage had them equal on estimated wires; the ECO's tap trim takes it to
  3.4 ps at SS and 9.2 ps at FF.
- The top's ECO route stopped twice in close-3 at D pins of `u_byte_bank1`'s sum registers without
  an access point (DRT-1231), each stop costing a new detailed route of about 10 to 30 minutes.
- Router markers beside the SRAMs: close-3's ECO rounds left 10 and 6 markers at the SRAMs' edges
  (M4 at lookup 1 and 4, and against the M2 obstruction), which the marker stage cleared. The M2
  obstruction has not been shown to prevent any.
- Thin margins at the partition: hold +2.2 ps at FF and a worst slew of 319.0 ps against 320 ps in
  close-3, and the ECO's hold repair stops short of its margin on the routed wires (RSZ-0064).
- The flow repeats exactly on one machine but not across machines (repeat-probe-1), so each build is
  a new layout; the specification, section Margins, sizes the margins for that from the spread
  between earlier layouts. close-3's partition at 12 threads gave close-2's figures (6 threads) at
  every stage up to global route.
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
