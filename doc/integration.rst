=================================
Mirabilite-MAT integration notes
=================================

You place one ``mat_top`` for each match-action pipeline of the chip, four in all. It takes the
parser's header vector on its west edge and drives the replication engine from its east edge. A host
on ``ring_clk`` programs it over the ring. Its ports, registers and reset behaviour are in the
interface, and its floorplan, clocks, budgets and power grid in the specification.

Hand-off views
==============

``make views`` collects the views of both levels from their final databases into
``build/views/mat_stage/`` and ``build/views/mat_top/``, and ``make check-views`` reads them back.
Neither target builds layout. ``make views`` stops with a message when a final file is missing, or
when the flat timing reports are older than the final netlists and parasitics of either level, and it
runs its OpenROAD sessions one at a time on 4 threads. Each folder holds ``MANIFEST.tsv``, which lists
every file with its size, SHA-256, the run (``make views VIEWS_RUN=NAME``, default ``unnamed``), the
commit (with ``-dirty`` when the checkout has changes) and how the file was made.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``mat_stage``
     - ``mat_top``
   * - GDS
     - ``mat_stage.gds``, a copy of the signed-off layout with fill
     - ``mat_top.gds``, a copy of the signed-off layout with fill and the four partitions merged in
   * - LEF
     - ``mat_stage.lef``, a copy of the abstract that the top was built on
       (``flow/mat_top/abstract.tcl``, ``write_abstract_lef -bloat_occupied_layers``, M1 to M5)
     - ``mat_top.lef``, written by ``write_abstract_lef -bloat_occupied_layers`` from the final
       database in the SS session of ``flow/views/top_liberty.tcl``. Every layer from M1 to M9 is
       obstructed, and VDD and VSS have shapes on M1, M2, M8 and M9
   * - Liberty
     - ``mat_stage_ss.lib``, ``_tt``, ``_ff``, copies of the views that the top was signed off with
     - ``mat_top_ss.lib``, ``_tt``, ``_ff``, written by ``flow/views/top_liberty.tcl``
   * - Netlist
     - ``mat_stage.v``, the final netlist with scan, without fillers and taps
     - ``mat_top.v``, the final netlist with scan, fillers, decaps and taps included
   * - SPEF
     - ``mat_stage_ss.spef``, ``_tt``, ``_ff``
     - ``mat_top_ss.spef``, ``_tt``, ``_ff``
   * - SDC
     - ``mat_stage.func.sdc``, ``mat_stage.shift.sdc``, with the port budgets written in
     - ``mat_top.func.sdc``, ``mat_top.shift.sdc``
   * - Flat timing
     - (both levels together)
     - ``flat/MODE_CORNER/`` for func and shift at SS and FF: ``summary.txt``, ``boundaries.rpt``,
       ``setup_paths.rpt``, ``hold_paths.rpt`` and every ``boundary_*.rpt`` and ``clock_*.rpt``
       that flat timing wrote

Timing views
~~~~~~~~~~~~

Every Liberty view is written by ``write_timing_model`` in an OpenROAD session that loads its own
corner alone, because with several corners loaded the fast view takes the slow clock-to-output. The
session reads the level's final database and extracted parasitics, the functional constraints
without ``set_driving_cell`` (the command is skipped while the constraints are read), and propagates
the clocks. A driving cell would be counted into every arc (about 25 ps at the clock port) and then
again by the chip's own driver.

The partition's views give ``core_clk`` the slew that the top's H-tree delivers at each partition's
tap. The views of this hand-off were written with 160 ps at every corner. The current flow writes
each corner at the slew that the port budgets measured there (``partition_clock_slew_ss``, ``_tt``
and ``_ff``: 129, 124 and 123 ps on top-route-22), so views from the next build will carry those
figures.

The top's constraints give its clock ports no slew, so ``flow/views/top_liberty.tcl`` sets each
corner's slew to what the constraints' driver (``BUFx2_ASAP7_75t_R``, also the sign-off's port
driver) gave the port on the late path in the sign-off of top-route-22:

.. list-table::
   :header-rows: 1

   * - Port
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 58.4 ps
     - 37.7 ps
     - 27.0 ps
   * - ``ring_clk``
     - 64.2 ps
     - 41.5 ps
     - 29.6 ps

The arcs therefore see the edge that the top was signed off with, without the driver's own delay.
If your clock network delivers a different slew at these pins, write the views again with your
figures (``port_clock_slew`` in ``flow/views/top_liberty.tcl``). The top's views are written in the
functional mode, with ``scan_en`` held at 0.

The top's views carry its constraints' correction of the partition's views (an early derate of 0.905
on their arcs and 1.05 on their timing checks, ``constraints/mat_top.func.sdc``). Note that the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the top's clock pins are not the insertion
delay to its registers: where the earliest or latest sink is a partition's clock pin,
``write_timing_model`` counts the wire to that pin and leaves out the partition's own insertion. At
SS the SS view gives 168.1 ps and 539.8 ps for ``core_clk`` (rising), where OpenSTA's clock latency
with the partitions' internal latency reads 452.1 ps to 566.8 ps, and at TT the minimum (368.8 ps) lies
above the maximum (150.3 ps). Use the clock latency of the flat timing reports, or of
``report_clock_latency -include_internal_latency`` on the views, to balance the chip's tree. The
setup, hold and clock-to-output arcs are not affected.

Parasitics
~~~~~~~~~~

Parasitics are extracted once a level, by OpenRCX with the kit's rules
(``$PLATFORM_DIR/rcx_patterns.rules``), which hold a single RC corner (one density model). The three
SPEF files of a level are therefore byte-identical copies of that one extraction
(``build/LEVEL/6_final.spef``), named for the corners so that a corner setup finds its file, and
the manifests say so. The sign-off reads the same wire capacitance at every corner (37.78 pF at the
top).

Constraints
~~~~~~~~~~~

Each mode's SDC is the project's constraint file (``constraints/LEVEL.MODE.sdc``) read on the final
netlist and its parasitics at SS, as after the clock tree, and written out by OpenSTA's
``write_sdc`` (``flow/views/write_sdc.tcl``). The files source nothing: the port budgets of
``constraints/mat_stage.budgets.tcl`` and the mean-arrival procedures of the sign-off's ``sdc.tcl``
are resolved into plain ``set_input_delay`` and ``set_output_delay`` lines with a
``-reference_pin``, the register clock pin nearest the mean arrival at SS. Note the following:

- The files carry ``set_propagated_clock`` for both clocks, since the budgets are read after the tree.
- Times are in ps and loads in fF, the units of the ASAP7 libraries, and the files set no units.
- The top's files name the partition's view as ``*/mat_stage``, so they read with the view of any
  corner.
- The sign-off reads the source files and picks the reference register at each corner. The
  written files keep the one picked at SS. On the partition the ring clock's pick at SS lies 0.3 ps
  from the mean arrival at FF (the core clock's was not measured).
- In shift mode OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the
  reference register of the shift files is picked among the ungated registers.

Hand-off scripts
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Script
     - Takes in
     - Gives out
   * - ``flow/mat_top/htree.tcl``
     - The placed top (``build/mat_top/3_place.odb``), the partition's abstract and its SS and FF
       views, the top's functional constraints, and the tree's settings in
       ``flow/mat_top/config.tcl`` (root and branch cells ``BUFx24_ASAP7_75t_L``, trunk and leaves on
       M6, drops on M7, trunk 9.0 um above the partitions, 0.2 um from the grid's vias)
     - ``build/mat_top/4_1_htree.odb`` with the tree placed, wired and marked do not touch, and
       ``reports/4_1_htree.rpt`` with the estimated tap arrivals and spread at SS and FF
   * - ``scripts/port_budgets.tcl``
     - The top after its tree, by default ``build/mat_top/6_final.odb`` with ``6_final.spef`` where
       they exist, else ``4_cts.odb`` with estimated clock wires (``BUDGETS_FROM`` names another),
       the partition's abstract and its SS, TT and FF views, and the top's functional constraints
     - ``constraints/mat_stage.budgets.tcl`` (``BUDGETS_FILE``), or with ``BUDGETS_CHECK`` a
       comparison of the tree with the budgets that the partition was closed to
   * - ``constraints/mat_stage.budgets.tcl``
     - Written by ``scripts/port_budgets.tcl``, sourced by both partition constraint files
     - The partition's port delays in ps from the mean clock arrival at its port registers, the tree
       figures they rest on, the latest tap arrival at SS for the partition's clock trim, and the
       clock slew at the taps for each corner's view

The H-tree script finds every object by query. It takes the four ``mat_stage`` instances from west
to east, uses each one's ``core_clk`` pin as its tap, puts the two drops midway between the taps of
each pair and the root midway between the drops, and picks the nearest free tracks clear of the
power grid. It stops when a drop or the root would stand over a partition instead of a channel. The
flow runs it on every build of the top (``make mat_top-htree``, and every later stage of the top).

The budgets follow the tree: the taps and their spread, the point where the middle partitions' clock
paths part, the partition's insertion from its views, and 5% OCV on the two unshared H-tree branches
at the corner where it is larger. The spread and OCV carry 2.0 ps and 1.0 ps above the figures of
one layout, and ``make signoff`` measures each new top against them (``check-budgets``). On
top-route-22 the vector inputs have 177 ps (max) and 3 ps (min) from the mean arrival, and the vector
and match outputs keep 150 ps and 300 ps of the cycle for the channel and the counters.

Another outline or tap
~~~~~~~~~~~~~~~~~~~~~~

To build for another outline or another tap position, change the outlines and the floorplans
(``flow/mat_stage/config.tcl`` and ``floorplan.tcl`` for the partition and its tap,
``flow/mat_top/config.tcl`` and ``floorplan.tcl`` for the top), then run the levels in this order,
since each step reads the one before:

1. Build the partition (``make mat_stage-final``) and its abstract (``make mat_top-abstract``).
2. Build the top to its tree (``make mat_top-cts``). The H-tree is laid afresh for the new taps.
3. Write the budgets from that tree (``make mat_top-budgets``), or from the finished top once it
   exists, and commit ``constraints/mat_stage.budgets.tcl``.
4. Build the partition again on the new budgets and slews, then its abstract and the top
   (``make mat_stage-final mat_top-final``), run flat timing (``make flat-timing``) and the
   sign-off, and ``make check-budgets`` to see that the new tree still meets the budgets.
5. Write and check the views (``make views VIEWS_RUN=NAME check-views``).

The tree needs four partitions in a row with a channel between each pair, since its drops stand in
the first and third channels and its root in the second. The partition's clock trim counts from the
latest tap arrival at SS in the budgets (``tap_arrival_ss``), and its views from the budgets' tap
slews, so a chip that feeds the partition's clock another way writes the budgets from its own top.

Read-back check
---------------

``make check-views`` reads each level's views in a fresh OpenROAD session (``scripts/check_views.tcl``)
and fails on any mismatch:

.. list-table::
   :header-rows: 1

   * - Check
     - ``mat_stage``
     - ``mat_top``
   * - Manifest: every file listed, size and SHA-256 as listed
     - 11 files
     - 27 files
   * - SDC of each mode: clocks defined, no ``source`` line
     - 2 clocks each
     - 2 clocks each
   * - LEF signal pins against the netlist's ports, with direction; VDD and VSS present
     - 1,159 pins, 9 buses
     - 1,135 pins, 6 buses
   * - Liberty pins at SS, TT and FF against the ports, with direction and declared bus widths
     - 1,159 pins, 9 buses
     - 1,135 pins, 6 buses
   * - SPEF at SS, TT and FF: a D_NET for every net of more than one pin, a net for every D_NET
     - 27,335 D_NETs
     - 28,105 D_NETs

The partition is linked at the top by its hand-off abstract. ``write_timing_model`` gives VDD and
VSS as plain inputs without arcs, and the check takes them as supply pins. ``make test-views-cases``
runs the check on copies of the partition's views with one pin renamed in the LEF, one output turned
into an input in the SS Liberty, one D_NET dropped from the TT SPEF and one character changed in the
functional SDC, and passes only when each copy fails with its own message.

Partitions in the top
=====================

The top instantiates ``mat_stage`` four times as ``u_stage0`` to ``u_stage3``, with no parameter
override, so every copy has the same ``LOOKUPS`` (10) and the same layout. The block holds 52 SRAMs,
eleven in each partition and eight counter regfiles at the top. ``stage_id`` of ``u_stagek`` is
tied to k. The partitions stand in a row from west to east, unrotated, with channels that carry only
wires. Stage k's ``vec_out_*`` drives stage k + 1's ``vec_in_*`` through straight M4 wires across the
channel, the ring runs from the top node through stages 0 to 3 to ``ring_out_*``, and each stage's
``match_*`` goes to its counter logic in the north strip. In simulation the partition is its RTL.

Outline and pins
================

The floorplan script builds ``mat_top`` as a die of 585.36 × 300.24 um from the partition's outline of
131.328 × 248.400 um. The specification, section Floorplan, derives both.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Pins
     - Layer
     - Place
   * - ``hdr_in_*``
     - M4
     - West edge, at the heights of the partitions' vector pins
   * - ``hdr_out_*``
     - M4
     - East edge, at the same heights in the same bit order
   * - ``core_clk``
     - M7
     - North edge above the middle channel, on the track nearest the centre of the die (x = 292.68 um)
   * - ``core_rst_n``, ``ring_rst_n``, ``ring_clk``
     - M3
     - North edge, just west of ``core_clk``
   * - ``ring_in_*``
     - M4
     - West edge, at the height of the north strip
   * - ``ring_out_*``
     - M4
     - East edge, in line with the last stage's ring pins
   * - ``scan_en``, ``scan_in``
     - M3
     - South edge, at the foot of the west column
   * - ``scan_out``
     - M3
     - South edge, below the last stage's scan pins

Clocks
======

The two clocks are asynchronous. In ``shift`` both run at 10 ns with ``scan_en`` at 1, and
``scan_en`` stays 0 in ``func``. ``core_clk`` enters on M7 at the north edge above the middle channel,
and ``ring_clk`` on M3 just west of it. The block was timed with the constraints' port driver
(``BUFx2_ASAP7_75t_R``) on every input, clocks included, and no source latency. Inside, ``core_clk``
feeds the H-tree to the four partitions' taps and a conventional tree to the top's registers, which
the flow balances to the partitions' registers. ``ring_clk`` has a conventional tree at both levels.

The input delay of ``hdr_in_*`` and the output delay of ``hdr_out_*`` count from the mean clock
arrival at the port registers, so the parser and the replication engine must be clocked in phase
with that arrival, which lies about the insertion delay below after the ``core_clk`` pin.

.. list-table:: ``core_clk`` as the block expects and delivers it (top-route-22)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - Slew at the ``core_clk`` pin, from the port driver
     - 58.4 ps
     - 37.7 ps
     - 27.0 ps
   * - Arrival at the partitions' taps, from the pin (views, mean of early and late)
     - 191.1 to 195.5 ps
     - 157.7 to 161.9 ps
     - 138.9 to 142.9 ps
   * - Slew at the partitions' taps
     - 128.8 ps
     - 124.5 ps
     - 122.7 ps
   * - Latest register, from the pin (flat timing, late)
     - 591.2 ps
     - not timed
     - 413.1 ps
   * - Skew over every register (flat timing, late arrivals)
     - 79.7 ps
     - not timed
     - 79.2 ps

The specification allows 600 ps of insertion, 100 ps of skew and 15 ps between the taps. Flat timing
is run at SS and FF only, so the TT figures come from the port budgets' measurement on the views.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized inside the top. You
may apply either alone or both together. Both clocks must run while a reset is low. Each reset must stay low for at least the sum below, counted from its
falling edge, and the first access after it is taken at the edges that the interface, section
Resets, gives.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 30 40 30

   * - Reset
     - Minimum
     - At 889 ps and 10 ns
   * - ``core_rst_n``
     - 3 ``core_clk`` periods + 4 ``ring_clk`` periods
     - 42.7 ns
   * - ``ring_rst_n``
     - 3 ``ring_clk`` periods + 4 ``core_clk`` periods
     - 33.6 ns

The specification, section Resets, derives both. No port accepts a transfer while the logic behind it
is in reset: ``hdr_in_*`` is ignored until the ingress register leaves reset, and ring bytes are
dropped while the ring reset lasts.

Port budgets
============

The top's own ports are budgeted by the chip: 355 ps of input delay on ``hdr_in_*`` from the abutting
parser, 400 ps of output delay on ``hdr_out_*`` toward the farther replication engine, and 5 ns on the
ring ports, all from the mean clock arrival at the port registers. The partition's ports are
budgeted from the top's tree by ``scripts/port_budgets.tcl`` (``constraints/mat_stage.budgets.tcl``):

.. list-table:: Partition port budgets, from the mean clock arrival at the port registers
   :header-rows: 1
   :widths: 26 74

   * - Group
     - Budget and its derivation
   * - ``vec_in_*``
     - Input delay at most 177 ps: 150 ps for the channel, 14 ps of OCV on the H-tree's unshared
       branches, 7 ps of tap spread and 6 ps for flat timing. Changes no earlier than 3 ps, the
       30 ps that every output holds less the same 27 ps
   * - ``vec_out_*``
     - 150 ps of the cycle from the register's clock to the far side of the channel. Holds for
       30 ps
   * - ``match_*``
     - 300 ps to the counter banks. Holds for 30 ps
   * - ``core_rst_n``, ``scan_en``
     - Input delay 300 ps
   * - ``scan_in``, ``scan_out``
     - Half of the core cycle on each side of a boundary (445 ps and 444 ps)
   * - Ring ports
     - Half of the 10 ns ring cycle on each side
   * - Crossings between the clocks
     - One core cycle (889 ps)

The OCV and spread are measured on the last top and carry 1.0 ps and 2.0 ps of margin for a new
layout. ``make signoff`` measures the new top's tree against them (``check-budgets``).

Scan
====

The top has nine chains. Chain n runs from ``scan_in[n]`` through chain n of stages 0 to 3 and
then through the top's own flops to ``scan_out[n]``. Chains 0 to 7 are on ``core_clk`` and chain 8 on
``ring_clk``. The four flops of the two reset synchronizers are not on any chain. In the final
netlists each partition's core chains hold 625 or 626 flops and its ring chain 179, and the top's core
chains hold 3,075 to 3,079 flops and its ring chain 854 (stage-route-5, top-route-6). The scan shift
simulation (``make scan-sim``) reads the length and the inversion of every chain from the netlist,
since ``SDFHx1`` has only QN.

Ring host
=========

The host must keep at most one command outstanding per node and retry a busy command before any later
command to that node. It confirms its last write to a node with a poll, and after a ring reset it
resends to each node the last command that it accepted, every command that came back cut and every
command that came back with status none. The interface, sections Host rule and Resets, says what the
host does after busy, error and aborted, and how it reloads a stage after a core reset.

Power
=====

The partition's power pins are its vertical M5 straps. The top's power pins are its M9 straps. The
top's grid has rails on M1 and M2, straps on M5 in the strip and the columns, and straps on M8 and M9
over the whole die: 1.7 um wide, VDD and VSS 1.0 um apart, a pair every 5.4 um from an offset of
2.0 um. Drop the chip's grid on the M9 straps, or cross them with the chip's own layer above and
connect at every crossing. The top reaches the partitions' M5 pins through via stacks from M8, with an
M7 bridge beside each pin whose net has no strap over its middle. The block's static IR drop, shared
between the partition and the top, is analysed with each rail fed at the top's pins, so the chip's own
drop up to those pins comes on top of it: 0.74% inside the partition (stage-route-15) and 0.75% at
the top (top-route-22), at 2.5 mW for each lookup SRAM and 1.5 mW for each 128-word SRAM as the
specification assumes. ``mat_top`` uses every layer from M1 to M9, so no chip wiring crosses it.

Estimates
=========

The SRAM and register file views of the kit are typical only, so every timing figure through an
SRAM or a register file carries a 10% derate and is an estimate, and so is the power that they draw
(the specification's 2.5 mW and 1.5 mW). The top's timing in sign-off rests on the partition's
abstract and timing views. Flat timing reads both netlists and their parasitics and decides. The
parasitics come from one extraction with the kit's single RC corner, used at every corner.

Weaknesses and open items
=========================

- Each build on a new machine is a new layout (the specification, section Repeatability), so the
  margins of a rebuilt block differ from those recorded here.
- The top's Liberty views give ``min_clock_tree_path`` and ``max_clock_tree_path`` that leave out
  the partitions' own insertion (section Timing views). Balance the chip's tree on the figures of
  section Clocks.
- The top's views fix the clock slew at its pins at the figures of section Timing views.
- The views' setup at the partitions' vector inputs reads 50 to 60 ps better than flat timing
  (view-probe-1). Flat timing keeps 65 ps or more of setup across those boundaries and is the judge.
- Two mutants survive the benches, with no test at the ports that kills them (README).
- The open items of the README apply to the block as handed off.

