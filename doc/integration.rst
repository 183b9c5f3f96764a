=================================
Mirabilite-MAT integration notes
=================================

You place one ``mat_top`` for each match-action pipeline of the chip, four in all. It takes the
parser's header vector on its west edge and drives the replication engine from its east edge. A host
on ``ring_clk`` programs it over the ring. Its ports, registers and reset behaviour are in the
interface, and its floorplan, clocks, budgets and power grid in the specification.

Hand-off views
==============

The Makefile builds every view from a clean checkout (``make mat_stage-final mat_top-final``, then
``make flat-timing``). The views come from the runs listed in runs/. The partition of stage-route-15
and the top of top-route-22 each end SIGNOFF PASS in a whole sign-off run, and flat timing across
both levels meets setup and hold at SS and FF in both modes (setup +9.6 ps at SS, hold +7.3 ps at
SS into the egress column and +1.2 ps at FF from the ingress column into u_stage0), with clock skew
79.7 ps at SS and 79.2 ps at FF and insertion 591.2 ps at SS. The layout is not the same from one
build to the next: the partition's clock tree stage gave a slightly different placement on identical
inputs (stage-route-15), so a chip that builds the views again gets other margins and reads them
again. The H-tree's two branch buffers carry the threshold voltages that the tap trim chose for this
routing (SLVT west and east), and the buffers of the top's register tree the flavours that its clock
trim chose (RVT 195, SLVT 138, LVT 5). After its ECO the top gives slower flavours to 13 registers
that launch short hold paths and faster ones to 25 clock leaves of the egress column. A top routed
again runs every trim again and keeps what they choose. The partition's ECO takes delay cells out of
its tree and puts cells beside early SRAM clock pins against marks that count from the latest tap
arrival at SS in the port budgets (``tap_arrival_ss``, 195.5 ps on top-route-22), so a chip that
feeds the partition's clock another way writes the budgets again from its own top
(``flow/mat_stage/eco.tcl``).

The partition's Liberty views are written, one corner a session, with the slew at the clock pin
that the port budgets measured on the last top at that corner (``partition_clock_slew_ss``, ``_tt``
and ``_ff`` in ``constraints/mat_stage.budgets.tcl``: 128.8, 124.5 and 122.7 ps on top-route-22).
``make signoff`` measures the tree again on the new top (``check-budgets``) and stops where a slew
lies more than 10 ps from the budgets' figure, or where the tap spread or the branches' OCV exceed
what the partition was closed to. A chip that feeds the partition's clock another way runs
``scripts/port_budgets.tcl`` on its own top and writes the views again.

The views give each output one clock-to-output arc, written from the late path with the partition's
own late derate of 1.05 in it. Read them with an early cell-delay derate of 0.905 (0.95 / 1.05), as
the top's constraints do (``constraints/mat_top.func.sdc``): without it, a hold check behind a
partition output reads the data about 35 ps late at SS (402 ps to 410 ps in the SS view to
``vec_out_data[348]``, 366.7 ps on the early path in flat timing of top-route-15), and the egress
registers missed hold by 19.9 ps in flat timing. With it, flat hold at SS was +2.7 ps in top-route-17,
+9.5 ps in top-route-19, +0.5 ps in top-route-20 and -2.2 ps in top-route-21, and is +7.3 ps in
top-route-22 with the capture leaf trim.
The late arc keeps the top's own 1.05 on top of the view's, which leaves setup through those outputs
pessimistic by about 5%. Each input's hold constraint in the views leaves out the late derate of the
partition's own tree, so read them also with an early derate of 1.05 on their timing checks
(``set_timing_derate -early 1.05 -cell_check``), as the top's constraints do: without it the views
read the hold of the inputs 9.6 ps (FF) to 13.3 ps (SS) better than flat timing (view-probe-1).

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - View
     - Levels
     - Notes
   * - GDS
     - ``mat_stage``, ``mat_top``
     - ``build/mat_stage/6_final.gds``, ``build/mat_top/6_final.gds``. The top's GDS contains the four
       partitions. The SRAMs and register files of the kit have no layout and stay empty cells
   * - LEF abstract
     - ``mat_stage``, ``mat_top``
     - Pins, obstructions and power pins as built (``build/mat_top/abstract/mat_stage.lef``)
   * - Liberty
     - ``mat_stage``, ``mat_top``
     - One file for each corner (SS, typical, FF), each written in a session with that corner alone.
       Figures that rest on the typical-only SRAM views are estimates.
   * - Netlist
     - ``mat_stage``, ``mat_top``
     - Final netlist with scan stitched (``build/LEVEL/6_final.v``)
   * - SPEF
     - ``mat_stage``, ``mat_top``
     - One extraction with the kit's rules (``build/LEVEL/6_final.spef``), which has a single RC corner
   * - SDC
     - ``mat_stage``, ``mat_top``
     - One set for each mode (``func``, ``shift``)
   * - Port budgets
     - ``mat_stage``
     - ``constraints/mat_stage.budgets.tcl``, the partition's input and output delays, which
       ``scripts/port_budgets.tcl`` derives from the H-tree's arrivals
   * - H-tree script
     - ``mat_top``
     - ``flow/mat_top/htree.tcl`` lays the ``core_clk`` tree on M6 and M7 from the floorplan, and
       runs again on every build
   * - Flat timing reports
     - Both levels together
     - Setup and hold at SS and FF in both modes, with extracted parasitics of both levels
       (``scripts/flat_timing.tcl``, reports under ``build/signoff/flat``)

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

Clocks and resets
=================

The two clocks are asynchronous. In ``shift`` both run at 10 ns with ``scan_en`` at 1, and
``scan_en`` stays 0 in ``func``. The input delay of ``hdr_in_*`` and the output delay of ``hdr_out_*``
count from the mean clock arrival at the port registers, so the parser and the replication engine must
be clocked in phase with that arrival. The Liberty views carry the insertion delay from the
``core_clk`` pin to those registers.

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized inside the top. You
may apply either alone. Both clocks must run while a reset is low, and each reset must meet its
minimum length in the specification, section Resets.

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
resends to every node the last command that the node accepted. The interface, sections Host rule and
Resets, says what the host does after busy, error and aborted, and how it reloads a stage after a core
reset.

Power
=====

The partition's power pins are its vertical M5 straps. The top's power pins are its M8 and M9 straps,
and the top reaches the partitions' M5 pins through via stacks, with an M7 bridge beside each VSS pin
across the partitions' centre line. The block's static IR drop, shared between the partition and the
top, is analysed with each rail fed at the top's pins, so the chip's own drop up to those pins comes
on top of it: 0.74% inside the partition (stage-route-15) and 0.75% at the top (top-route-22). ``mat_top`` uses every layer from M1 to M9, so no chip wiring
crosses it.
