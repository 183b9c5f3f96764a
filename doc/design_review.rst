============================
Mirabilite-MAT design review
============================

The plan was reviewed against the requirements before any design work. The review worked concrete
cases through it step by step, in three areas (ordinary operation, limits, errors and mode changes, and
the budgets), and kept only faults that it could show with a failing case. Each fault was then fixed
in the specification, and no requirement was eased. The column "Covered by" names the testbench run
by its plusargs, or the model or sign-off run, that must show the fix, and the column "Status" gives
the result of the runs made so far. "RTL: pass" is the sign-off bench check of all twelve runs on
the RTL.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - The host writes lookup word 0x11 with only bit 3 set. The kit's ``fakeram_256x128`` model ORs
       a write into the old word, so the other 127 bits keep their power-up X and no later write can
       clear bit 3. Match, action and output vector go X.
     - Serious
     - The project models all three macros itself, pins as in their Liberty views. A write replaces
       the word, and read data is X after a cycle without a read and on a read that meets a write.
     - ``+test=match`` (a word rewritten to clear bits, checked against the reference model), and
       gate-level runs from random starts
     - RTL: pass. Gate level: pass (gatesim of the sign-off runs of stage-route-15 and
       top-route-22).
   * - O2
     - Header H1 hits rule 3 and a bubble follows. The gated key and bitmap registers still hold H1,
       so the match register reports the hit again and the top counts H1 twice.
     - Serious
     - Valid travels in ungated flops beside the key, bitmap and match registers, and ``match_hit``
       needs a valid header that arrived without drop and matched.
     - ``+test=counters`` (every pattern of hit, bubble and write slot, counters against the model)
     - RTL: pass.
   * - O3
     - After a core reset, a read of packet counter 5 sets a valid bit that the byte bank shares, and
       byte counter 5, never written, then reads power-up garbage.
     - Serious
     - Each of the eight banks has its own 128-bit valid vector.
     - ``+test=counter_reset`` (after a core reset from a random start, one bank's word is read or
       cleared, then both words and later hits are checked)
     - RTL: pass.
   * - O4
     - A counter read ends in a core register and nothing carries it to ``ring_clk``, so the read
       return comes back with stale data or through an unlisted 64-bit crossing.
     - Serious
     - The core side's result register is a second qualified crossing, loaded before the acknowledge
       rises and held until the request falls.
     - ``+test=counters`` (counter reads in mid-traffic), and the crossings check of sign-off
     - RTL: pass. Crossings check: pass (stage-route-15, top-route-22).
   * - O5
     - Two hits on one rule three cycles apart. The second read is captured in the cycle in which the
       first sum is written, and once its data is registered no register in flight holds that sum.
     - Minor
     - Forwarding covers distances one to three, including the write that lands in the read's
       capture cycle.
     - ``+test=counters`` (hits on one rule at distances one to five), and the counter pipeline model
       (``make model``)
     - Model: pass, 251,505 states. Without forwarding at distance 3 it fails on this case.
       Testbench: RTL pass.
   * - L1
     - A write waits for a slot, ``ring_rst_n`` pulses and the host sends a different write. When a
       slot comes the core side performs the first write and acknowledges, and the ring side reports
       the second as done although it never ran.
     - Serious
     - The core side drops a command whose request falls before it has acknowledged. After its reset
       the ring side raises no request until it has seen the acknowledge low.
     - ``+test=ring_reset`` (the ring reset in each cycle of a pending write, then a different
       command), and the handshake model
     - Model: pass, 253,098 states. Testbench: RTL pass.
   * - L2
     - At full rate a lookup write never finds a bubble. The addressed node held the command and with
       it the whole ring, and a second command to that node replaced the held one and came back as
       done.
     - Serious
     - No node holds the ring or emits bytes of its own. The addressed node copies a command in
       passing and writes accepted, busy or error in place, a read is split into a request and a
       return, and the host retries a busy command.
     - ``+test=update`` (full rate with a pending write, a second command to that node that gets
       busy, a counter read served by the top, then bubbles that let the write complete)
     - RTL: pass.
   * - L3
     - The core side acknowledges a counter read and is reset for a few cycles. It then sees the
       request still high, reads again and reloads the result register while the ring side copies it.
     - Serious
     - The result register is loaded only before the acknowledge rises, held until the request falls
       and never reset. After a core reset the core side takes no request until it has seen the
       request low, and the ring side cancels the pending command and reports it aborted. The core
       reset's minimum length lets every ring side see the reset.
     - ``+test=core_reset`` (the core reset at its minimum length in each cycle of a counter read),
       and the handshake model
     - Model: pass, 253,098 states. Testbench: RTL pass.
   * - L4
     - A node that meets an undefined opcode can't tell where the command ends. It either waits
       forever or lets two byte streams collide.
     - Minor
     - ``ring_*_last`` marks the last byte, and a node returns a command that it can't decode, or of
       the wrong length, with error.
     - ``+test=ring_errors`` (an undefined opcode, a short and a long command, a command addressed to
       no node)
     - RTL: pass.
   * - B1
     - The ingress column at the west edge and the egress column at the east edge stand at opposite
       ends of the top and share only the clock root with their neighbours. The port budgets count
       from the mean arrival at the port registers, so insertion does not count against them, but the
       ingress to stage 0 and stage 3 to egress boundaries see the same 40 ps of OCV on hold at SS as
       the middle boundary.
     - Serious
     - A symmetric pair of branches from the root feeds the two columns. Every ``vec_in`` path is
       budgeted for the unshared case, with its hold delay inside the partition.
     - The flat timing run (hold at all five vector boundaries at SS and FF), and port skew in the
       sign-off timing check
     - Port skew passes. Flat hold passes at all five boundaries at SS and FF, 1.2 ps at least
       (from the ingress column at FF; 9.0 ps from u_stage3 to the egress column at SS)
       (top-route-22). In top-route-21, before the capture leaf trim, the egress column missed by
       2.2 ps at SS.
   * - B2
     - The root and branch buffers of the H-tree stood in the 10 um channels, where no tap rows fit
       beside the partitions, and no cell can stand over a partition.
     - Serious
     - Every tree buffer stands in the north strip, wide M7 drops run down the first and third
       channels, and the channels are placement blockages.
     - The H-tree run (legal placement, tap spread within 15 ps at SS and FF, skew and insertion
       measured by the project's own script)
     - Placement passes. The tap spread is 4.5 ps at SS and 4.2 ps at FF after the tap trim
       (top-route-22); as routed it was 17.3 ps at SS in top-route-18. Skew passes with 79.7 ps at
       SS and 79.2 ps at FF, and insertion with 591.2 ps at SS, after the clock trims of both levels
       (top-route-22); they missed with 183.6 ps and 670.0 ps at SS before them (top-route-19).
   * - B3
     - The top had only M8 and M9 straps and via stacks onto the partitions, so the counter regfiles'
       M4 supply pins and the top's own cells were left unconnected.
     - Minor
     - The north strip and the columns get M1 rails, M2 straps and M5 straps, stacked up to M8 and
       crossing the regfiles.
     - The grid and IR checks of the top's sign-off run
     - Pass: 0.70% on VDD and 0.75% on VSS (top-route-22).

Second review
=============

The plan as fixed was reviewed again in the same way and three more faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The top's IR check counts only the top's own cells and regfiles. The current of the four
       partitions, their SRAMs included, flows through the top's M8 and M9 grid unchecked, and the
       1.0% share passes on part of the load.
     - Serious
     - Each partition counts at the top with the power of its own sign-off run, applied at its M5
       supply pins. The sign-off command does this for a hardened block by default, and the top's
       configuration does not override it.
     - The ir check of the top's sign-off run
     - Pass with each partition at its run's 66.40 mW (top-route-22).
   * - R2
     - A mask write is pending when ``core_rst_n`` pulses. The reset sets the mask to 0, the core side
       leaves reset, finds the request still high and executes the write, which re-enables rules that
       the host takes as disabled by the reset.
     - Serious
     - A core reset cancels the pending command, and the ring side answers the next command with
       aborted (0x04). The core side's reset flag stays set until the core side, out of reset, has seen
       the request low, and the core side takes no request while it is set.
     - ``+test=core_reset``, and the handshake model
     - Model: pass, 253,098 states. Testbench: RTL pass.
   * - R3
     - The host sends writes A and B to one node back to back. A arrives while the node is still
       pending and gets busy, B arrives after the node has become free and is accepted, and the retry
       of A then runs after B.
     - Serious
     - The host keeps one command outstanding per node, retries a busy command before any later
       command to that node, and confirms its last write to a node with a poll (0x05).
     - The testbench's host, which keeps the rule, ``+test=update``, and the handshake model's host
     - Model: pass, 253,098 states. Testbench: RTL pass.

Third review, at ten lookups
============================

The design was built with ``LOOKUPS`` = 10 (the specification, section Sizing), where the plan
reviewed before any design work had eight. Each stage therefore has ten lookup SRAMs, nine byte
selects and an AND of eleven inputs for each rule, and the design has 52 SRAMs instead of 44. The
review was repeated at this size in the same three areas. The RTL, the specification, the interface,
the run records and the partition's floorplan script were read, concrete cases were worked through
them, and only faults that a failing case shows were kept. No tool was run for this review. The first
table says, for each earlier finding, whether ten lookups change its failing case, its fix or what
covers it, with the status of the latest runs. The second table gives the faults that ten lookups
bring. The new findings are numbered on from R3 to keep every ID unique in this file.

Earlier findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case or what was checked
     - Severity
     - Fix or finding
     - Covered by
     - Status
   * - O1
     - All 40 lookup SRAMs are reached through ``mat_lookup_ram`` (``rtl/mat_lookup_ram.sv``, line 14).
       The project's model replaces the word on a write and reads X after a write or a cycle without
       a read (``rtl/macro_models/fakeram_256x128.v``, lines 14 to 27). Two more instances a stage of the
       same wrapper change neither the case nor the fix.
     - Serious
     - Unchanged. Note that the rewrite in ``+test=match`` picks lookups 0 to 8 (``tb/mat_tb.sv``,
       line 958), so the tag lookup is rewritten only by ``+test=update`` and ``+test=counters``
       (lines 1023 and 1155), on the same model.
     - As in the first review
     - Bench and gatesim pass in the whole sign-off runs of stage-route-12 and top-route-15. Whether
       gatesim starts from a random state was not checked.
   * - O2
     - Valid and hit stay in ungated flops with reset (``rtl/mat_stage_pipe.sv``, line 29,
       ``rtl/mat_match.sv``, line 92, ``rtl/mat_action.sv``, line 63), and the hit needs a valid header
       without drop (``rtl/mat_match.sv``, line 89). ``LOOKUPS`` enters none of these lines.
     - Serious
     - Unchanged
     - ``+test=counters``
     - Bench passes (stage-route-12, top-route-15).
   * - O3, O4, O5
     - The counter banks, their valid vectors, the forwarding and the result register are in the top,
       which has no ``LOOKUPS`` parameter and instantiates the four stages without an override
       (``rtl/mat_top.sv``, lines 140 to 218).
     - Serious, Serious, Minor
     - Unchanged
     - As in the first review
     - Bench and crossings pass (top-route-15). Counter model passes (the specification, section
       Model checking).
   * - L1, L2, L3
     - In the ring node, ``LOOKUPS`` enters only the decode of the table and the byte-select index
       (``rtl/mat_ring_node.sv``, lines 156 and 168). The handshake, the reset flag and the slot rules
       do not depend on it, and neither do the minimum reset lengths, because every valid flop takes
       the reset at one edge (the specification, section Minimum lengths).
     - Serious
     - Unchanged
     - As in the first review
     - Bench passes. Handshake model passes with 253,098 states.
   * - L4
     - The range checks follow ten lookups. Tables 0 to 9 are lookups and byte-select index 0 to 8 is
       legal (``rtl/mat_ring_node.sv``, lines 156 and 168), as the interface, section Ring commands,
       states. The bench sends table 10 and select index 9 and expects error (``tb/mat_tb.sv``,
       lines 1317 and 1332 to 1333).
     - Minor
     - Unchanged, and its test already uses the ten-lookup ranges.
     - ``+test=ring_errors``
     - Bench passes.
   * - B1
     - At ten lookups the partition is 131.328 um wide (the specification, section Partition), which
       lengthens the H-tree's unshared branches. The 14 ps of tree OCV in the partition's budgets file
       was measured on the tree of this outline (top-route-3), and the tap spread of top-route-15
       (4.3 ps) stays inside the 6 ps that the budgets allow.
     - Serious
     - The case and the fix are unchanged. The covering run now exists and fails. Its record traces
       the hold miss to the partition's timing views, which give each output one clock-to-output,
       and not to the lookup count.
     - As in the first review
     - Port skew passes (top-route-22). Flat hold, which missed by 19.9 ps at SS behind
       ``u_stage3`` in top-route-15, passes at every boundary, and inside the partitions, where it
       missed by 3.7 ps at FF in top-route-17, since each partition's trees hang on a root buffer
       of their own (top-route-19 on). It missed again by 2.2 ps at SS behind ``u_stage3`` in
       top-route-21, and passes in top-route-22 with the capture leaf trim (+7.3 ps at SS and
       +1.2 ps at FF at worst).
   * - B2
     - The die is 585.36 um wide with the clock port at x = 292.68 um. The centres of the first and
       third channels lie 141.26 um either side of it and the partition centres a further 70.63 um
       out, so the tree stays symmetric at the ten-lookup outline (the specification, sections Top
       and Clocks).
     - Serious
     - Unchanged
     - As in the first review
     - Tap spread 4.5 ps at SS and 4.2 ps at FF (top-route-22), with the branch buffers trimmed
       against the router's uneven coupling on the trunk. Skew (79.7 ps at SS, 79.2 ps at FF) and
       insertion (591.2 ps at SS) pass after the clock trims (top-route-22).
   * - B3
     - The top's grid and its static drop were read from top-route-15. Ten lookups add 5 mW of assumed
       SRAM power to each partition (26.5 mW against 21.5 mW at eight, the specification, section
       Power), and that current reaches the top's grid at the partition pins.
     - Minor
     - The fix is unchanged. The extra SRAM power adds to the drop at the partitions (see R1).
     - As in the first review
     - Grid passes. The drop, 1.33% on VSS in top-route-15, is 0.70% on VDD and 0.77% on VSS
       (top-route-19), and 0.70% on VDD and 0.75% on VSS (top-route-22), with the bridges at the partitions' VSS
       pins.
   * - R1
     - The top's drop counts each partition at its run's 66.45 mW, which includes the ten lookup
       SRAMs. In top-route-8 the drop read at most 0.99% with the partitions at their Liberty power,
       and 1.29% on VSS at ``u_stage0`` with their run's power, so the partitions' current sets the
       drop there.
     - Serious
     - The fix (counting the partitions) is unchanged and in place. Ten lookups make the failing
       figure larger, by an amount that no run has measured.
     - The ir check of the top's sign-off
     - Pass, VSS 0.75% (top-route-22), 0.81% (top-route-20), 0.77% (top-route-19), 0.75% at ``u_stage0`` in top-route-17, 1.33% in top-route-15
       before the bridges.
   * - R2, R3
     - The core reset's cancel of a pending command and the host rule involve no lookup count.
     - Serious
     - Unchanged
     - As in the second review
     - Bench passes. Handshake model passes.

New findings
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix or finding
     - Covered by
     - Status
   * - R4
     - The specification, section Setup at SS, plans the path from the previous stage's output
       register through the byte multiplexers to the key register at about 450 ps, with 348 ps of
       margin. With five SRAMs a row, the fifth faces a channel of its own on the east edge
       (``flow/mat_stage/floorplan.tcl``, lines 41 and 114 to 120). In the north row that is
       lookup 4, a selected byte. Its key register is fixed beside the SRAM's address pins, at
       5 × 16.72 + 2 × 16 = 115.6 um from the west edge of the core, where the vector enters.
       Extracted before the ECO, the partition missed setup by 55.2 ps from ``vec_in_data[31]`` to
       ``u_key.lookup[4].key_q[7]`` (stage-route-8), and the one endpoint left after the ECO was
       ``u_key.lookup[4].key_q[3]`` (stage-route-9).
     - Minor
     - The path is met after the ECO, so no design change is needed now. The table in the
       specification must give the paths as measured at ten lookups: the vector to lookup 4's key
       register as the partition's limit, and the bitmap AND and encoder at
       about 700 ps (stage-place-2, +140 ps at placement). A later change that adds delay at the
       vector's entry or in the north-east channel will show first on this path.
     - The slack check of the partition's sign-off, and flat timing
     - Slack passes with +8.11 ps (stage-route-13); in stage-route-15 the partition's worst setup
       away from its outputs is +12.35 ps, from a vector input into a lookup key register, and its
       worst, +8.81 ps, is at an output. In flat timing this path was the worst setup path, +9.0 ps
       at SS from the ingress column (top-route-19); in top-route-22 the worst is +9.6 ps at SS. The earlier flat setup misses, at
       u_stage3's mask clock gate enable, are gone with the buffer at the reset pin. The specification, section Setup at SS, now names this path below the plan's table.
   * - R5
     - The specification, section Sizing, sets ``LOOKUPS`` to 10 because the synthesized partition
       (21,411 cells, first-synthesis) is nearest the 24,000 cells of the specification's
       requirements. Those requirements give about 110,000 cells and 44 SRAMs as placed, and their
       24,000 a partition and 13,000 at the top add up to that total. Placed, the partition has
       25,942 cells (stage-route-12, counted by the SLVT check of top-route-15), so the section
       compares a synthesized count with a placed one.
     - Minor
     - The section must compare placed counts, or state that it compares a synthesized count. No
       partition was placed at eight lookups, so whether eight would be nearer once placed is not
       known. Ten stays inside the accepted range of six to ten, and the section already gives the
       52 SRAMs against 44.
     - The cell and SRAM rows of the README's table of targets
     - The specification, section Sizing, now says that its counts are synthesized and gives the
       placed count.

Checked without a new fault
---------------------------

In ordinary operation, a header was followed through one stage. The key register takes nine selected
bytes and the tag (``rtl/mat_stage_key.sv``, lines 36 to 60), each key byte addresses its own SRAM,
and rule r matches when bit r of all ten bitmaps and of the mask is set (``rtl/mat_match.sv``,
lines 33 to 42). The first-match encoder works on the 128 candidates alone (lines 44 to 86), so its
depth does not change with the lookup count. A write to any of tables 0 to 9 still waits for a bubble
at the key register (``rtl/mat_stage_config.sv``, line 43), so a header keeps its read. ``LOOKUPS`` is
10 in the RTL and in the reference model (``model/mat_model_pkg.sv``, line 6). The testbench loads all
ten tables of every stage, and ``+test=match`` probes each lookup that does not steer, the tag lookup
included. No fault was found.

In limits, errors and mode changes, the range checks above, the reset values and the scan enable
were checked. A core reset clears all nine byte selects and the mask (``rtl/mat_stage_config.sv``,
lines 64 to 91), so headers pass unchanged after it as the interface, section Core reset, states. The
odd SRAM of the south row carries lookup 9, whose bitmap registers stand in one column far from the
driver of their scan enable. That column missed the slew limit (447 ps in stage-route-5, 411.6 ps in
stage-route-9), and the ECO now buffers it (the electrical check passes in stage-route-12). No open
fault was found.

In the budgets, the following were recomputed or read at ten lookups and found consistent:

* the macro area of 14,405.95 um\ :sup:`2` and the outline of 131.328 × 248.400 um (the
  specification, section Sizing), at 53.7% utilization at the floorplan and 58.29% routed
  (stage-route-12), with a core 1.87 times as tall as wide
* the hold-buffer estimate for ten SRAMs (3.6%), against 6.17% in the partition and 8.46% at the
  top (top-route-15), and SLVT at 19.40% and 8.17% (top-route-15)
* the partition's SRAM power of 26.5 mW and its static drop of 0.87% against 2.0% (stage-route-12)
* the 545 vector pins at two and three M4 tracks in turn, which span about 65 um of the 76.08 um
  band (stage-route-3) with the eleven ring pins above them, and the 27 north pins in the 16 um
  channel of the second pair
* the AND of each rule, which grows from nine to eleven inputs and needs three levels of three-input
  gates instead of two, because cells of four and more inputs are left out of the partition
* the entry of the vector, where each bit feeds nine byte multiplexers, which was the routing hot spot
  from stage-route-2 to stage-route-7 and is routed with no marker in stage-route-12

Note that the specification, section Partition, still gives the vector pins a pitch of two tracks
and a span of 52.3 um, which stage-route-3 changed.

Model checking
==============

``make model`` runs the Murphi models of the ring handshake and the counter pipeline, which the
specification describes in its section Model checking. Both pass, the handshake with 253,098 states and
the counter pipeline with 251,505. With forwarding at distance 3 removed, the counter model fails with
"ring read returned a wrong count" on a read three cycles after a hit, which is the case of O5.

The handshake model found three gaps that the plan did not close. With the core side's reset flag
cleared when the reset ends, a core reset too short for the ring side to drop its request left the
core side waiting for the request to fall, and the node never returned to idle. The flag is therefore
held until the core side has seen the request low. A host that ends on a write never learns whether it
ran, so every node answers a poll (0x05) and the host confirms its last write with one. Each reset must
also outlast the other side's view of it. A core reset that ends before the ring side has seen it
leaves a read result from before the reset held, and a ring reset that ends before the core side has
seen the request fall lets the core side run the old command afterwards, where its acknowledge could
complete a later command (the case of L1). The minimum lengths in the specification, section Resets,
cover two synchronizer delays of the other side. ``+test=reset_min`` and ``+test=core_reset`` apply
these cases, and both pass in the top's sign-off bench (top-route-19 to top-route-22).
