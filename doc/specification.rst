============================
Mirabilite-MAT specification
============================

Design
======

Mirabilite-MAT is the capture-filter match-action pipeline of the tap aggregation chip, which carries
four of them, one for every six 100GbE ports. In every ``core_clk`` cycle a 544-bit header vector with
a valid bit enters from the parser on the west edge, crosses four identical match stages and leaves
toward the replication engine on the east edge. Each stage looks up ``LOOKUPS`` bytes of the vector in
bitmap SRAMs, takes the first rule that accepts all of them and applies that rule's action to the
metadata (tool-port mask, next tag, truncation and drop). The top counts the packets and bytes that hit
each rule. A byte-wide register ring on its own clock writes the tables and reads the counters.

The design is built in ASAP7 as two levels. The partition ``mat_stage`` is hardened once and placed
four times (``u_stage0`` to ``u_stage3``). The top ``mat_top`` holds the ingress and egress registers,
the counters, the ring's top node and the reset synchronizers. Nothing stalls and no input has a ready
signal, so the pipeline takes a header in every cycle, or 1.125 G headers/s, against the
0.89 G headers/s of six ports of minimum-size frames.

.. list-table:: Names
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Names
   * - Levels
     - ``mat_stage`` (partition), ``mat_top`` (top)
   * - Clocks
     - ``core_clk``, ``ring_clk``, the same names in both modes
   * - Modes
     - ``func`` and ``shift`` (scan shift with ``scan_en`` held at 1)
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``, active low
   * - Sizing parameter
     - ``LOOKUPS`` of ``mat_stage``, 10 (section Sizing), never overridden at the top

.. list-table:: Memories
   :header-rows: 1
   :widths: 22 26 20 10 8 14

   * - Use
     - Macro
     - Wrapper
     - Per stage
     - Top
     - Total
   * - Lookup bitmaps
     - ``fakeram_256x128`` (1RW)
     - ``mat_lookup_ram``
     - ``LOOKUPS`` (10)
     -
     - 40
   * - Actions
     - ``fakeram7_128x64`` (1RW)
     - ``mat_action_ram``
     - 1
     -
     - 4
   * - Counters
     - ``fakeregfile_128x64`` (1R1W)
     - ``mat_counter_ram``
     -
     - 8
     - 8

The kit ships no usable behavioural model of these macros (the ``fakeram_256x128`` model ORs a write
into the old word), so the project models each of them itself, with the pins of its Liberty view. A
write replaces the word. Read data is unknown after a cycle without a read, on a read during a write
cycle (1RW) and on a read of a word written in the same cycle (regfile). The design relies on none of
these cases, and every consumer of SRAM read data is qualified by a valid bit. Clock gates
(``mat_clock_gate`` around ``ICGx1_ASAP7_75t_R``), synchronizers (``mat_sync2``, two plain flops) and
reset synchronizers (``mat_reset_sync``) also sit behind wrappers.

Header vector
=============

The vector holds 68 bytes, and byte i is ``vec[8i+7:8i]``. Bytes 0 to 59 carry the parsed fields,
which this block never interprets. Bytes 60 to 67 form the metadata word ``meta[63:0] = vec[543:480]``.

.. list-table:: Metadata word
   :header-rows: 1
   :widths: 14 12 14 60

   * - Field
     - ``meta`` bits
     - ``vec`` bits
     - Meaning
   * - ``tag``
     - 63:56
     - 543:536
     - Tag byte (byte 67), selects the node of a decision tree
   * - ``port_mask``
     - 55:32
     - 535:512
     - Tool-port mask, bit p for tool port p of the chip (24 ports)
   * - ``drop``
     - 31
     - 511
     - Drop mark
   * - reserved
     - 30
     - 510
     - Passes unchanged
   * - ``trunc_len``
     - 29:16
     - 509:496
     - Truncation length in bytes, 0 for none
   * - reserved
     - 15:14
     - 495:494
     - Passes unchanged
   * - ``frame_len``
     - 13:0
     - 493:480
     - Frame length in bytes, written by the parser and read by the byte counters

Pipeline
========

Every register of the header path is on ``core_clk``. Edges are counted from the edge at which the
ingress register takes a header (edge 1), and k is the stage (0 to 3).

.. list-table:: Header pipeline
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Register
     - Contents
   * - 1
     - Top ingress
     - ``hdr_in_valid`` (ungated, with reset), ``hdr_in_data`` (gated by valid)
   * - 2 + 6k
     - Stage k key
     - Valid, the ``LOOKUPS`` − 1 selected bytes and the tag byte, the vector
   * - 3 + 6k
     - Lookup SRAMs
     - Address captured inside each SRAM, valid and vector in delay registers
   * - 4 + 6k
     - Bitmap
     - ``LOOKUPS`` × 128 bits, registered beside each SRAM, valid, vector
   * - 5 + 6k
     - Match
     - Valid, hit, rule (7 bits), vector
   * - 6 + 6k
     - Action SRAM and match port
     - Action address (the rule) captured inside the SRAM, ``match_hit``, ``match_rule``,
       ``match_len``, vector
   * - 7 + 6k
     - Stage output
     - Vector with the action applied, driven on ``vec_out_valid`` and ``vec_out_data``
   * - 26
     - Top egress
     - ``hdr_out_valid``, ``hdr_out_data``

The latency is 1 (ingress) + 4 × 6 (stages) + 1 (egress) = 26 cycles for every header, one below the
specification's limit of 27. Stage k's ``vec_in`` is the output register of stage k − 1 (the ingress
register for stage 0) and is not registered again inside the partition, so the byte multiplexers work
directly on it. This is what keeps the latency inside the limit, and it puts the multiplexers on a
path that crosses a partition boundary (section Timing budgets).

The valid bit travels in ungated flops with reset beside every register. The vector, key and bitmap
registers are clock-gated by the valid bit of their stage, so in a bubble they hold stale data. The hit
bit of the match register is ungated and qualified by valid, so a bubble never reports a hit.

Match stage
===========

Lookups and match
-----------------

Lookup l, for l = 0 to ``LOOKUPS`` − 2, is addressed by byte ``byte_select[l]`` (0 to 67) of the
stage's input vector. Lookup ``LOOKUPS`` − 1 is addressed by the tag byte. Each lookup SRAM word is a
128-bit bitmap, in which bit r set means that rule r accepts that byte value. The filter compiler
expands ranges and ternary fields into these bitmaps.

Rule r matches when bit r is set in all ``LOOKUPS`` bitmaps and in the 128-bit rule-enable mask. The
lowest matching rule wins. If no rule matches, the header misses.

Action
------

.. list-table:: Action word (64 bits)
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Meaning
   * - ``next_tag``
     - 63:56
     - Replaces the tag
   * - ``port_mask``
     - 55:32
     - Merged into the header's port mask
   * - ``drop``
     - 31
     - ORed into the header's drop bit
   * - ``mask_replace``
     - 30
     - 0: ``port_mask`` is ORed into the header's mask. 1: it replaces the header's mask.
   * - ``trunc_len``
     - 29:16
     - If non-zero, replaces the header's ``trunc_len`` when that is zero or larger
   * - reserved
     - 15:0
     - Ignored

A valid header that arrives with ``drop`` = 0 and hits rule r gets rule r's action as the table
describes. Its truncation length becomes the shorter of the two non-zero lengths (the header's and the
action's), and the frame length, the reserved bits and bytes 0 to 59 pass unchanged. The stage
reports the hit on its match port (``match_hit`` = 1, ``match_rule`` = r, ``match_len`` = the header's
``frame_len``), and the top counts it.

On a miss, and for a header that arrives with ``drop`` = 1, the vector passes unchanged and
``match_hit`` stays 0. A dropped header is still forwarded, because the drop bit is a mark that the
replication engine acts on.

Tags chain the stages into decision trees. Stage k + 1 addresses its tag lookup with the tag that stage
k left, which is ``next_tag`` after a hit and the arriving tag after a miss or a drop. Stage 0 sees the
parser's tag.

Table state
-----------

Each stage holds its ``LOOKUPS`` lookup tables (256 words of 128 bits), its action table (128 words of
64 bits), the rule-enable mask (128 bits) and ``LOOKUPS`` − 1 byte selects (7 bits, value below 68).
A core reset sets the mask and every byte select to 0. The SRAMs are not reset and power up unknown.
With the mask at 0 no rule matches, so after a core reset every header passes unchanged and is not
counted.

The rule-enable mask is the commit point of a rule. To change rule r, you clear its mask bit, rewrite
its bitmap bits and action, and set the bit again. A header then never matches on a half-written rule.
The section Ring lists when each write takes effect.

Counters
========

For stage k, bank 2k counts packets and bank 2k + 1 counts bytes, 128 words of 64 bits each, in one
``fakeregfile_128x64`` per bank. A hit of stage k on rule r adds 1 to packet word r and ``match_len``
to byte word r, modulo 2\ :sup:`64`.

Each bank runs a read-modify-write pipeline of four steps, one edge each.

.. list-table:: Counter pipeline
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - E1
     - The regfile captures the read address (the rule), and the word's valid bit is sampled
   * - E2
     - The read data is registered in the read-data register
   * - E3
     - The sum is formed and registered in the sum register (the adder has a cycle of its own)
   * - E4
     - The regfile writes the sum, and the written register keeps the word and value

A later update of the same word can't use the regfile's data while an earlier sum is still in flight,
so it takes that sum instead. With d the number of cycles between the two E1 edges, the cases are as
follows.

.. list-table:: Forwarding
   :header-rows: 1
   :widths: 12 58 30

   * - d
     - Where the earlier sum is when the later update needs it
     - Later update uses
   * - 1
     - In the sum register, while the later update's read data sits in the read-data register
     - The sum register, as the adder's operand
   * - 2
     - In the sum register, being written, while the later read data is registered
     - The sum register, taken into the read-data register
   * - 3
     - Written at the edge at which the later read is captured, so the regfile's data is unknown
     - A register that holds the last written word and value, taken into the read-data register
   * - 4 or more
     - In the regfile
     - The regfile's data

Each case compares the word address, and the nearest one wins, since it contains the others. So every
hit counts exactly at any spacing, and the design never uses the regfile's data for a word written in
the read's cycle.

The regfiles can't be reset, so each bank has its own 128-bit valid vector, cleared by the core reset.
The word's valid bit is sampled with the read address, and a word whose bit is clear reads as zero.
Forwarding overrides both the valid bit and the regfile's data. Every write sets the word's bit, but
clearing the vector at a core reset takes priority over a write in the same cycle. After a core reset
every counter reads zero without a sweep. The vectors are separate per bank, so touching a packet word
never validates the byte word of the same rule.

A ring read or clear enters a bank's pipeline as an update of its own. A read writes back the value
plus zero, and a clear writes zero and sets the valid bit. The operation waits in its bank until a
cycle in which that stage's ``match_hit`` is 0, so a read sees every hit that reached the bank before
it, and a hit after a clear counts from zero. If the top node withdraws the command while the operation
waits (section Handshake between the clocks), the operation is dropped at the bank's next cycle with a
hit, or runs if a cycle without a hit comes first. The read's value goes to the top node's result
register.

The eight banks stand along the whole north strip, so the value of the selected bank is collected in
two steps. When the top's core side takes a command, it registers the bank number as a one-hot select.
Beside each stage's two banks, a stage register captures in every cycle the done flag and the value of
whichever of the two is selected, and zero for a bank that is not selected. A bank's value is valid
only in the cycle of its done flag, and that is the cycle the stage register captures. In the next
cycle the result register takes the OR of the four stage registers, and the core side acts on the OR
of their done flags. Withdrawal and the drop of a waiting operation work as described above, one cycle
later. An operation that finds its slot at once completes at these edges, counted from the edge at
which the core side takes the command.

.. list-table:: Counter read or clear on the core side
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - 1
     - The bank holds the operation, and waits here while its stage reports a hit
   * - 2 to 4
     - E1 to E3 of the bank's pipeline
   * - 5
     - E4, with the bank's done flag and value
   * - 6
     - The stage register beside the two banks
   * - 7
     - The result register, and the done pulse to the top node's core side

Each cycle in which the stage reports a hit while the operation waits adds one edge.

Ring
====

Framing
-------

The ring is byte-wide on ``ring_clk``, with ``*_valid``, ``*_first``, ``*_last`` and ``*_data[7:0]``.
It runs from ``ring_in_*`` through the top node, stages 0 to 3 and back to ``ring_out_*``. A command
is a run of valid bytes that starts with ``first`` = 1 and ends with ``last`` = 1 on its status byte.
Idle cycles (valid = 0) may fall between its bytes, and only valid bytes count. Byte 0 names the
destination node, byte 1 the opcode, byte 2 the table and byte 3 the index. The data bytes follow,
little endian (data byte j carries bits 8j + 7 to 8j of the word), and the last byte is the status. The
host sends the status as 0x00. The encodings and lengths are listed in the interface, section Ring
commands.

Nodes
-----

Each node is exactly one register stage (valid, first, last and data). It forwards every byte one
ring cycle later, never holds the ring and never emits bytes of its own. The node whose ``stage_id``
(tied at the top) or top address matches byte 0 copies the command into its command register as it
passes and writes the status in place. For a read return it also writes the data bytes in place. A
command that names no node comes back as it was sent, and so does a single byte with both ``first``
and ``last`` set, which addresses no node. During a ring reset every node drives valid = 0.

Commands
--------

.. list-table:: Commands
   :header-rows: 1
   :widths: 18 8 12 32 30

   * - Command
     - Node
     - Handshake
     - The core side executes it
     - Effect
   * - Lookup write
     - Stage
     - Yes
     - In the first cycle in which the key register holds no valid header
     - The SRAM word is written in that cycle
   * - Action write
     - Stage
     - Yes
     - In the first cycle in which the match register holds no valid header
     - The SRAM word is written in that cycle
   * - Mask write
     - Stage
     - Yes
     - At once
     - New mask from the edge after the core side takes the command
   * - Byte-select write
     - Stage
     - Yes
     - At once
     - New byte select from the edge after the core side takes the command
   * - Read request
     - Top
     - Yes
     - In the first cycle in which that stage's ``match_hit`` is 0
     - The word's value is loaded into the result register
   * - Clear
     - Top
     - Yes
     - In the first cycle in which that stage's ``match_hit`` is 0
     - The word is written with zero
   * - Read return
     - Top
     - No
     - Never. The ring side answers it in passing.
     - The data bytes carry the held result
   * - Poll
     - Any
     - No
     - Never. The ring side answers it in passing.
     - None. The status shows whether the node is still pending.

A lookup or action write takes a bubble, so a header never loses its SRAM read. At full rate without
bubbles such a write waits, and so does a read or clear while every header hits in that stage. The node
stays pending meanwhile and the rest of the ring keeps working. The interface, section Timing of
operations, bounds the time from the status byte to the write.

Status and the node's decisions
-------------------------------

.. list-table:: Status
   :header-rows: 1
   :widths: 14 86

   * - Status
     - Meaning
   * - none
     - No node was addressed. The status byte is as sent.
   * - accepted
     - The node copied the command and will execute it (for a read return, the data bytes carry the
       result)
   * - busy
     - An earlier command of the node is still pending, or the node sees its core side in reset. Not
       taken.
   * - error
     - The node can't take the command (unknown opcode or table, index or value out of range, wrong
       length, or a read return that matches no held result). Not taken, and the node's state does not
       change.
   * - aborted
     - A core reset cancelled the node's pending command, which may or may not have executed. This
       command is not taken either.

A node is pending from the status byte of a command that it accepted until its ring side has seen the
acknowledge fall at the end of the handshake. A read return or a poll never makes it pending. The ring
side sees its core side in reset through the core-reset indication (section Handshake between the
clocks). The node decides as follows, and the first rule that applies wins:

#. At byte 0 of a command that names it, the node notes whether it is busy, that is pending or with
   its core-reset indication set. A node that is busy at byte 0 neither loads nor decodes the command.
#. At the status byte it writes busy if it was busy at byte 0, or if its core-reset indication is set
   then.
#. Otherwise it writes aborted if its aborted indication is set, and clears the indication.
#. Otherwise it writes error if the command is wrong for this node.
#. Otherwise it writes accepted. For a write, read request or clear it then raises the request to
   its core side. A poll and a read return change nothing.

The aborted indication is set when the core-reset indication rises while the node is pending. Pending
includes a command that has been acknowledged but whose acknowledge the ring side has not yet seen fall,
and that command did execute.

The ring side checks opcode, table, index, value and length before it raises the request, so the core
side only ever gets legal commands. A command of two to four bytes that names a node gets error in its
last byte, unless busy or aborted applies. A byte with ``first`` = 1 inside an unfinished command
abandons the old command, which gets no status because its last byte never came, and starts a new one.
Valid bytes outside a command pass unchanged.

Reading a counter
-----------------

A counter read takes two commands. The read request starts the handshake, and the top node's core side
reads the word through the bank's pipeline and loads the result register. The ring side copies the
result when it sees the acknowledge and holds it. Accepting the next read request discards the held
result, and so do a ring reset and a core reset, once the ring side sees it. A clear does not.

A later read return for the same bank and index gets accepted with the value in its data bytes. It gets
busy while the node is pending, and error if no result is held or the held one is for another
word, so a read return after a core reset that discarded the result gets error. The node writes the
data bytes of a read return whenever its opcode, bank and index match the held result and the node is
not busy at that byte, whatever the status turns out to be. A read return starts no handshake and may
be repeated.

Host rule
---------

The host keeps at most one command outstanding per node. It sends a node its next command only after
the previous one came back accepted, and it retries a busy command before any later command to that
node. Otherwise a command that got busy could be overtaken by a later one to the same node and run
after it. A write's completion shows as the acceptance of the next command to the node, so the host
confirms its last write to a node with a poll (opcode 0x05). After a ring reset the host resends to
each node the last command that it accepted, every command that came back cut and every command that
came back with status none. The accepted command was either dropped or executed, and running it again
leaves the same state. Commands to different nodes are independent and may be sent back to back.

Handshake between the clocks
============================

Every node hands an accepted command to its core side by a four-phase request and acknowledge, with
a ``mat_sync2`` synchronizer (two flops, no reset) on each of ``req`` and ``ack``. Two data registers
cross with them, each qualified by the handshake. The ring side's command register (opcode, table,
index and 16 data bytes) is loaded as the command passes and held while ``req`` is high. The core
side's result register (64 bits of read data) is loaded in the cycle before ``ack`` rises and held
until the core side sees ``req`` low, even across a core reset. No reset touches the result register,
so a copy in progress is never torn.

.. list-table:: Phases of a transfer
   :header-rows: 1
   :widths: 26 7 7 60

   * - Phase
     - req
     - ack
     - What happens
   * - Idle
     - 0
     - 0
     - The ring side is free
   * - Request raised
     - 1
     - 0
     - The ring side accepted a command and raised ``req``
   * - Command taken
     - 1
     - 0
     - The core side saw ``req`` and copied the command register
   * - Waiting for a slot
     - 1
     - 0
     - The core side waits for its slot (section Ring, Commands)
   * - Executed and acknowledged
     - 1
     - 1
     - The core side executed the command, loaded the result register and raised ``ack``
   * - Result copied
     - 1 to 0
     - 1
     - The ring side saw ``ack``, copied the result register (read request only) and dropped ``req``
   * - Request falling
     - 0
     - 1
     - The core side has not yet seen ``req`` low
   * - Acknowledge falling
     - 0
     - 1 to 0
     - The core side saw ``req`` low and dropped ``ack``. The ring side is free when it sees ``ack``
       low.

A ring reset resets only the ring side, and ``req`` falls at once. A core side that had not yet
acknowledged drops the command without executing it, unless it has already performed it. Both outcomes
are allowed because every command is idempotent (there is no read-and-clear). The core side may run the
old command while the ring reset lasts, but never after it ends, because the reset's minimum length
lets the core side see ``req`` low within it (section Resets). After its reset the ring side raises no
request until it has seen ``ack`` low. A command accepted while it still sees ``ack`` high waits with
``req`` low, so an acknowledge can never complete a later command.

A core reset returns the core side to idle and drops ``ack``. Each node's core side holds a reset flag,
set by the core reset and cleared only when the core side is out of reset and its synchronized ``req``
is low. The ring side reads the flag through a ``mat_sync2`` as its core-reset indication. While the
indication is set, the ring side drops ``req``, cancels a pending command, discards a held read result,
sets its aborted indication if a command was pending, and answers busy. The first command after the
indication clears gets aborted (if the aborted indication is set) and is not taken. While the flag is
set the core side takes no request, so a command that was pending at a core reset is never replayed
into the freshly reset core, where it could re-enable rules that the reset had disabled. Because the
flag stays set until the core side has seen ``req`` low, and not merely until the reset ends, this holds
at any ratio of the two clocks.

The following cases follow from these rules:

* A command accepted while the core side is already in reset, but before the ring side has seen the
  indication, is pending and is cancelled like any other. The next command gets aborted.
* If the ring side sees the indication and ``ack`` at the same edge, the indication wins. The command is
  cancelled and reported aborted, although it executed.

The command register must reach the core side's copy within one ``core_clk`` period, and the result
register the ring side's copy within one ``ring_clk`` period. The constraints bound these paths by a
maximum delay, since a false path would leave them untimed.

Resets
======

Synchronization and distribution
--------------------------------

Each reset is synchronized once at the top by ``mat_reset_sync`` (two flops with asynchronous assertion
and synchronous release, the only asynchronous flops of the design). The synchronized reset then passes
two distribution registers, a root register and then one register for each stage and one for the top's
own logic, so all of them leave reset in the same cycle. The second-level registers hold equal values,
but the top's synthesis keeps them as separate flops, so each one drives the reset pin of a single
partition, or the top's own logic, and no reset net spans the die. The ingress register takes the core
reset through one more register after the top's and leaves reset last, so the first header enters a
pipeline that is running. Inside ``mat_stage`` both resets are synchronous inputs and every flop is a
plain D flop, so each one can become a scan flop. The core reset's pin is on the partition's north
edge, 109 um from the first buffer of its fan-out near the middle, so a buffer beside the pin drives
that wire: driven from the top through the pin, it reached that buffer with a 351.9 ps slew in flat
timing, and u_stage3's mask clock gate missed setup by 9.2 ps at SS (top-route-17). The top's own flops also use synchronous reset. The
interface, section Resets, gives the edges at which each reset takes hold and at which the first access
after it is taken.

Core reset alone
----------------

A core reset clears the valid bits of the header pipeline and of the counter pipelines, the counters'
valid vectors, the rule-enable masks and byte selects, and the core side of every node. Headers in
flight are lost and not counted, and ``hdr_in`` is ignored until the ingress register leaves reset.
The SRAM contents are kept, apart from a table write that the reset cancelled, which may or may not
have landed. The ring keeps running. Each node answers busy while its core-reset indication is set,
which lasts until its core side has left reset and seen ``req`` low, then aborted once if it had a
command pending. The top node's held read result is discarded.

Ring reset alone
----------------

A ring reset clears the ring side of every node (pending command, held read result and aborted
indication) and the ring registers. Ring bytes are dropped while it lasts, so a command on the ring
comes back cut, not at all, or, when the reset fell between its bytes, whole with the status byte as
sent (none). A command that comes back with none was not executed. The header path, the tables and the
counters are not touched. A command that was pending may or may not have been executed.

Minimum lengths
---------------

Each reset must stay asserted, with both clocks running, until every flop, pipeline and handshake that
it clears has settled. The lengths below are counted from the falling edge of the reset input. They do
not count on the release, which adds four more edges of the reset's clock (two in ``mat_reset_sync``,
two in the distribution registers).

The handshake model (section Model checking) needs each reset to outlast the other side's view of it.
The core reset must last until the ring side of every node has seen the reset flag and acted on it,
which takes two synchronizer delays of the ring side. The ring reset must last until the core side of
every node has seen ``req`` low and acted on it, which takes two synchronizer delays of the core side.
A synchronizer delay is counted as two periods of its clock, so two of them cover one period of phase,
a first sample that resolves to the old value, the second flop and the edge that acts.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - ``mat_reset_sync`` asserts its output (asynchronous assertion)
     - 0
   * - The root register and the stage's or top's register pass it on
     - 2 ``core_clk`` periods
   * - Every core flop with reset takes it: the valid bits of all 26 header registers and of the
       counter pipelines, the counters' valid vectors and each node's core side (``ack`` falls, the
       reset flag is set)
     - 1 ``core_clk`` period
   * - The ring side's synchronizer holds the flag, and the ring side acts: ``req`` falls, the pending
       command is cancelled, a held result is discarded, aborted is set
     - 2 × 2 ``ring_clk`` periods

The 26-cycle header pipeline adds nothing, because every valid flop takes the reset at the same edge
and no header has to drain. The core side need not still be in reset when it sees ``req`` low, since
its flag holds until then.

.. list-table:: Ring reset
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - ``mat_reset_sync`` asserts its output (asynchronous assertion)
     - 0
   * - The root register and the stage's or top's register pass it on
     - 2 ``ring_clk`` periods
   * - Every ring-side flop takes it: ``req`` falls and every node drives valid = 0
     - 1 ``ring_clk`` period
   * - The core side's synchronizer holds the fallen ``req``, and the core side acts: it drops the
       command or ``ack``
     - 2 × 2 ``core_clk`` periods

The acknowledge synchronizers have no reset. They take the true ``ack`` during the four edges of the
release, so a ring reset of at least its minimum length leaves every node free when it ends, and the
first command to each node is taken normally.

Each minimum length is the sum of its steps. The periods of the two clocks are counted apart, so the
formulas hold at any ratio of the clocks. The example is the sign-off's 0.889 ns and 10 ns.

.. list-table:: Minimum lengths
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Minimum length
     - At 0.889 ns and 10 ns
   * - ``core_rst_n``
     - 3 ``core_clk`` periods + 4 ``ring_clk`` periods
     - 42.7 ns
   * - ``ring_rst_n``
     - 3 ``ring_clk`` periods + 4 ``core_clk`` periods
     - 33.6 ns

A longer reset is allowed. A host that times its resets in whole ``ring_clk`` periods at 10 ns can
hold ``core_rst_n`` low for 5 periods (50 ns) and ``ring_rst_n`` for 4 (40 ns).

Clocks
======

``core_clk`` has a period of 889 ps (1.125 GHz) in ``func``. ``ring_clk`` has a period of 10 ns
(100 MHz) and is asynchronous to ``core_clk``. In ``shift`` both clocks run at 10 ns with ``scan_en``
at 1.

``core_clk`` reaches the partitions through an H-tree that the project's script lays on M6 and M7 from
the floorplan on every run. The 9.936 um channels are placement blockages (no tap rows fit beside the
partitions there), so every tree buffer stands in the north strip. The clock port is on the north edge
above the middle channel, with the root buffer just below it. M6 branches run along the strip to
buffers above the first and third channels (141.26 um each way, a partition and a channel). Wide M7
drops run down those two channels to the height of the partition centres, and M6 leaves run 70.63 um
(half a partition and half a channel) to the tap pin at the centre of each partition. The tree is
symmetric, so its four tap arrivals should agree.

As routed they need not: the router runs signal nets on the tracks beside the tree's wires, and
their coupling is not symmetric. In top-route-18 the trunk's east half carried 24.5 fF of coupling
and its west half 14.5 fF, and the east pair's taps came 17.3 ps after the west pair's at SS. A tap
trim stage after the routing therefore times the tree on its extracted wires at SS and FF and gives
each of the two branch buffers the threshold voltage (RVT, LVT or SLVT) that brings the four taps
closest together at the worse corner. The flavours of a cell share one footprint and one set of
pins, so no wire changes. Wires of twice the width and three times the spacing for the tree, which
would keep other nets off its neighbouring tracks, were tried once and not kept: the router took the
west drop down to M3 (htree-trial-1).

.. list-table:: Clock tree at SS
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Plan
     - Limit
   * - Insertion of the H-tree, root to tap
     - About 165 ps (estimate)
     -
   * - Insertion of the partition's own tree, tap to register
     - About 200 ps (estimate)
     -
   * - Insertion, port to register
     - About 365 ps (estimate)
     - 600 ps
   * - Tap spread, at SS and FF
     - From the H-tree run
     - 15 ps
   * - Skew
     - Tap spread plus the partition's own skew, which must stay under 85 ps
     - 100 ps

The top's own registers hang on a conventional tree from the root, balanced to the partitions'
register arrival. The port budgets count from the mean clock arrival at the port registers, which must
lie within 30 ps of their mean. So the ingress column at the west edge and the egress column at the
east edge are fed by a symmetric pair of branches from the root.

``ring_clk`` uses a conventional tree at both levels. Clock gates use ``ICGx1_ASAP7_75t_R`` with the
test enable driven by ``scan_en``, so every gated clock runs during shift.

Inside the partition the tree builder starts from the tap. It builds a subtree below each of the 29
clock gates, puts the gates and the SRAMs on one tree and the free registers on another, and delays
the second with a chain of ``BUFx24`` cells to match. That match is coarse: the mean arrival of the
registers behind each gate spread over 105 to 120 ps at SS, and the 544-bit delay registers between
two gated groups have nothing but their clock to output as hold margin. The clock-tree stage therefore
balances the built tree. Each gate's registers and each leaf net of free registers is a branch, and
every branch that arrives early gets ``BUFx2`` cells (at the gate's clock input, or ahead of the leaf's
registers) until its mean arrival lies within 4 ps of the latest branch. A last pass swaps those
buffers between LVT, RVT and SLVT to trim. The balancing adds about 130 cells and brings the branch
means to within about 21 ps of each other at SS. It also sets the partition's insertion at about
420 ps at SS, twice the plan's 200 ps, because the latest branch (a gate with a 544-register subtree
four levels deep) is left as it is. The SRAMs keep the arrival that the tree builder gave them, 20 to
70 ps ahead of the registers, which adds hold margin at their inputs, until the clock trim below.

One ``BUFx24`` root buffer stands at the tap ahead of both trees. Hung on the port itself, the two
trees parted at the H-tree's last buffer in the north strip, so flat timing counted the drop wire to
the tap late on one side of a path inside the partition and early on the other, and read hold there
about 4 ps worse than the partition alone (3.7 ps short at FF in top-route-17, with 0.4 ps to spare
alone). Behind the root buffer the trees part inside the partition, and the drop wire is common to
both sides of every such path. The partition's ECO stage puts the buffer in on the routed database.

Both levels balance their trees on wires estimated from placement, and both drift once routed. In
stage-route-13 the partition's core clock pins spanned 269.9 to 394.9 ps after its clock port at SS:
the level-two wires of the tree's south half came 71 to 74 ps long, so that the branches there that
had four or five balance cells came last, and the SRAMs of lookups 3 and 0 came first. In
top-route-19's flat timing the partition's span alone was 125 ps against the 100 ps of skew, the
top's registers came 580.9 to 670.0 ps after the die's clock port at SS, and the insertion, 670.0 ps
at the core reset synchronizer, was over its 600 ps. Each level therefore trims its tree on the
extracted wires of its routed database, with marks at SS and, for the early arrival, at FF:

- The partition, in each ECO round: a balance cell or a delay buffer of the tree comes out where a
  clock pin behind it arrives after the high mark at SS, or after the early high mark at FF, and
  every pin behind it would still arrive after the low mark. An SRAM clock pin that arrives before
  the low mark gets ``BUFx6f`` cells of its own beside the pin, one at a time. The high mark is
  600 ps less the latest tap arrival at SS that the port budgets measured on the top, less 6 ps for
  flat timing and 23 ps for a new top layout (section Margins): 375.5 ps behind a tap at 195.5 ps.
  The low mark is 75 ps below it, and the early high mark is the latest early arrival of the
  partition's own registers at FF, measured in the first ECO round and kept for the second (226.6 ps
  in close-1). The 544-bit delay registers, whose only hold margin is their clock to output, arrive
  at up to 373.6 ps and keep their balance cells. A cell that comes out joins the nets at its input
  and output, and the joined net keeps the global routes of both, since the ECO's incremental
  global route does not hold a changed clock net to M4 and M5 (close-2).
- The top, in its ECO before the repairs: the H-tree's branch buffers take the tap trim's
  threshold voltages, every buffer of the register tree takes SLVT, and then, from the leaves up,
  each buffer behind which a register arrives before the low mark at SS, or before the early low
  mark at FF, takes the slowest flavour (RVT, LVT) that keeps every register behind it at or before
  the high mark. Leaves whose registers all still come early get up to three ``BUFx2`` cells at
  their inputs. The flavour changes keep every wire, since the flavours of a cell share its
  footprint. The marks count from the partitions' latest clock pin at each corner, which the
  session finds as the taps' late arrival plus 1.05 times the longest path of the partition's tree
  in its view. The high mark stands 6 ps before that pin at SS, the low mark 32 ps below the high
  mark, and the early low mark 125 ps before the latest pin at FF. On top-route-21's routed
  database they come to 581.3, 549.3 and 289.1 ps.

The top's low marks sit high in the partitions' span because the two trees scale differently from
SS to FF: the top's is mostly cells, while a third of the partitions' delay is the H-tree's wire, so a
register of the top that arrives with a partition's at SS arrives about 40 ps before it at FF.

Floorplan
=========

Sizing
------

``LOOKUPS`` moves the size most. It sets the key width and the number of lookup SRAMs, but not the
rate. The requirements planned it at 8, accepted 6 to 10 once trial synthesis was in, and estimated
24,000 cells for each partition and 13,000 at the top. The first synthesis of ``mat_stage`` (Yosys and
ABC with the ASAP7 LVT, RVT and SLVT cells at SS and 889 ps, before placement) gave the counts below.

.. list-table:: First synthesis of ``mat_stage``
   :header-rows: 1
   :widths: 20 20 20

   * - ``LOOKUPS``
     - Cells
     - Macros
   * - 6
     - 16,036
     - 7
   * - 8
     - 18,394
     - 9
   * - 10
     - 21,411
     - 11

Each lookup adds about 1,340 cells, one ``fakeram_256x128`` and 1,404.48 / 0.54 = 2,601 um\ :sup:`2`
of outline before its cells. The 24,000 cells of the requirements are an estimate as placed, and of
these synthesized counts the one at 10 is nearest to it, so ``LOOKUPS`` is 10. A stage
therefore has ten lookup SRAMs (tables 0 to 9), nine byte selects (0 to 8) and 11 macros, and the design has 52 SRAMs, against 44 at the planned 8. The top's own logic gave 19,369 cells at
synthesis, against the 13,000 planned, which is within the specification's size limit of
1.5 × 26,000 = 39,000 cells. In all, synthesis gives 4 × 21,411 + 19,369 = 105,013 cells. Placed and
routed, the partition has 25,942 cells (stage-route-12). No partition was placed at eight lookups,
so the comparison at equal stages of the flow was not made.

Partition
---------

Utilization counts standard cells and macros over the core area. The partition holds ten lookup SRAMs
(16.72 × 84.0 um, 1,404.48 um\ :sup:`2` each) and one action SRAM (16.72 × 21.6 um,
361.15 um\ :sup:`2`), or 14,405.95 um\ :sup:`2` of macros. The floorplan script sizes the core from
the synthesized netlist at 54% utilization and an aspect of two to one, widened where a row of five
SRAMs would not fit. The outline below was fixed at RTL freeze, and chip integration holds it, so
the floorplan scripts now take it as given and stop if the row does not fit it:

.. code-block:: text

   A_core = (A_macro + A_cell) / 0.54
          = (14,406 + 2,688) / 0.54 = 31,656 um2
   W      = sqrt(A_core / 2)        = 125.8 um
   W_row  = 5 x 16.72 + 2 x 16 + 14 = 129.6 um, so W = 130.464 um
   H      = A_core / W              = 242.6 um, so H = 244.080 um

The width is rounded to 0.432 um (whole sites and M5 tracks), after 0.5 um of margin on the row, and
the height up to 2.16 um (whole rows and SRAM pin tracks). The die adds 0.432 um at the west and east
edges and 2.16 um at the north and south edges, so the partition measures 131.328 × 248.400 um. A_cell
was the cell area of the netlist at freeze, whose floorplan had 53.7% utilization. The final
netlist's floorplan in the same outline has 54.09%.

The lookup SRAMs form a north row and a south row of five, flush with those edges. Each row holds, from
west to east, two facing pairs and one SRAM that faces a channel of its own along the east edge. In a
pair the west SRAM is mirrored (pins east) and the east one unmirrored (pins west), and they share a
16 um channel that holds their key and bitmap registers. The two pairs stand back to back, because the
row has no room for a 14 um channel between them. The south row is also flipped about its x axis, so
that the read data of both rows faces the band.

.. code-block:: text

   SRAM | 16 um | SRAM SRAM | 16 um | SRAM SRAM | 14.8 um
   5 x 16.72 + 16.00 + 16.02 + 14.84 = 130.46 um

Every channel beside an SRAM is at least 14 um wide, so every row gets taps. The floorplan script fixes
each bitmap flop in the row beside its SRAM's read data pin and each key flop beside its address pin,
because no layer below M6 can carry their wires across an SRAM. The band between the rows is
244.08 − 2 × 84.0 = 76.08 um tall. It carries the vector from west to east and holds the byte
multiplexers, the delay registers, the AND and priority-encode logic, the ring node and the executor.
The action SRAM stands at the east end of the band, centred in its height, with its pins west toward
the match logic. The 16 um of rows between it and the east edge hold the output register.

The vector pins (545, with valid) sit on M4 on the west and east edges, centred in the band and in the
same bit order on both edges. At a pitch of two M4 tracks (0.096 um) they take 52.3 um of the band's
76.1 um. The ring pins sit on M4 just above them, ``ring_in_*`` on the west edge and ``ring_out_*`` on
the east edge, so the ring runs through the row of partitions beside the vector. ``match_*``, the
resets, ``ring_clk`` and ``stage_id`` are M3 pins on the north edge, and ``scan_*`` M3 pins on the south
edge. Each group is centred in the stretch of its edge that is free of SRAMs and nearest the middle,
which is the channel of the second pair. The ``core_clk`` tap is an M5 pin at the centre of the band,
set between two supply straps, for the H-tree to reach from M6.

Placement keeps the band's other logic out of every lookup channel and out of an 8 um strip of the
band at each channel's mouth, by soft blockages that only global placement obeys. Without them, repair
buffers and the ring node's registers gathered where the bitmap wires turn from the channel into the
band, and the global route overflowed there (111 gcells at placement, 449 after the clock tree and
hold repair). With them the global route of the placed partition has no overflow.

Top
---

The top places the four partitions in a row, unrotated, 4.32 um above the south edge of the die, with
channels of 9.936 um that are placement blockages and carry only wires. A west column of 15.12 um holds
the ingress registers and an east column of 15.12 um the egress registers. The channels and columns
are whole multiples of 0.432 um and the partition's outline lies on the 0.432 × 2.16 um grid, so every
partition lands on the site, row and M3 to M5 track grids, and its pins land on the top's tracks. Beside
the band each column has 15.12 × 76.08 = 1,150 um\ :sup:`2` for 545 registers (199 um\ :sup:`2` of
``SDFHx1``), or about 17%. The north strip holds, above each partition, that stage's two counter
regfiles and counter logic, and also the ring's top node, the reset synchronizers and the tree buffers.

.. code-block:: text

   width  = 15.12 + 4 x 131.328 + 3 x 9.936 + 15.12        = 585.36 um
   strip  = 33.6 (regfile) + 2 x 2.16 (halo) + 6.48 (rows) = 44.40 um, so 45.36 um
   height = 4.32 + 248.40 + 45.36 + 2.16                   = 300.24 um

The strip is rounded up to 2.16 um. The outline was fixed at RTL freeze, and the top's floorplan
script stops unless the partitions, columns, channels and strip fill it exactly. Each stage's two regfiles (8.36 × 33.6 um) stand flush with the
north edge of the core, centred above the stage's match pins and 21.6 um apart. The packet bank is
mirrored, so the pins of both face the gap, which holds the counter logic together with the rows below
the regfiles.

``hdr_in_*`` on the west edge and ``hdr_out_*`` on the east edge are M4 pins at the heights of the
partitions' vector pins, so the vector crosses every channel in straight M4 wires. The ``core_clk``
port is an M7 pin on the north edge above the middle channel, on the track nearest the centre of the
die (x = 292.68 um), and the resets and ``ring_clk`` are M3 pins beside it. ``ring_in_*`` enters on
the west edge at the height of the north strip, and ``ring_out_*`` leaves on the east edge in line with
the last stage's ring pins. ``scan_en`` and ``scan_in`` are on the south edge at the foot of the west
column, below the first stage's scan pins, and ``scan_out`` on the south edge below the last stage's
scan pins, by the foot of the east column, where the top's own part of every chain starts and ends.

Timing budgets
==============

Setup at SS
-----------

Setup is checked at SS (0.63 V, 100 C) with 5% derates on cells and nets, and 10% on the SRAMs, whose
views are typical only. Every figure that depends on an SRAM view is therefore an estimate. Of the
889 ps cycle, 25 ps of uncertainty leaves 864 ps, and the 5% derate leaves 864 / 1.05 = 823 ps of
nominal delay for a path whose clock is shared. A path between two partitions also loses the OCV of
its unshared clock path. Each partition's own timing already derates its own tree, so the budget
carries only 5% of the H-tree's two unshared branches (14 ps), the taps' spread (7 ps) and 6 ps for
the difference between flat timing and the partition alone, 27 ps in all. The first two are
measured on the last top and carry a margin for a new layout (section Margins).

.. list-table:: Longest planned paths at SS
   :header-rows: 1
   :widths: 44 20 22 14

   * - Path
     - Planned
     - Available
     - Margin
   * - Output register of stage k, channel, byte multiplexers of stage k + 1, key register
     - About 450 ps
     - (864 − 27) / 1.05 = 797 ps
     - 347 ps
   * - Bitmap registers, AND, 128-bit priority encode, match register
     - About 400 ps
     - 823 ps
     - 423 ps
   * - Action SRAM clock-to-output (218 ps + 10% = 240 ps), merge into the output register
     - 240 ps + about 160 ps
     - 240 ps + (864 − 240) / 1.05 = 240 ps + 594 ps
     - 434 ps

These are the plan's figures. At ten lookups the first path is the longest in practice where it
ends at lookup 4's key register. Lookup 4 is the fifth SRAM of the north row, whose address pins
face a channel of their own at the east edge, so its key register stands about 115.6 um from the
west edge where the vector enters. Extracted before the ECO, that path missed by 55.2 ps
(``vec_in_data[31]`` to ``u_key.lookup[4].key_q[7]``, stage-route-8 in runs/), and its
``key_q[3]`` was the last endpoint that the ECO of stage-route-9 left. The partition as signed off
meets setup with 3.24 ps to spare (stage-route-12). A change that adds delay at the vector's entry or
in the north-east channel will show on this path first.

Ports
-----

Port budgets count from the mean clock arrival at the port registers, so insertion delay neither helps
nor hurts a port path. The registers on port paths lie within 30 ps of that mean, and the budgets
leave room for it.

.. list-table:: Partition ports (``core_clk``), from ``constraints/mat_stage.budgets.tcl``
   :header-rows: 1
   :widths: 26 37 37

   * - Port
     - Setup (outside the partition)
     - Hold
   * - ``vec_out_*``
     - Output delay 889 − 150 = 739 ps, leaving 150 ps from the register's clock to the far side of
       the channel
     - Output must not change before 30 ps after the mean arrival
   * - ``match_*``
     - Output delay 889 − 300 = 589 ps, leaving 300 ps to the counter banks
     - As ``vec_out_*``
   * - ``vec_in_*``
     - Input delay 150 + 27 = 177 ps, leaving 889 − 25 − 177 = 687 ps (654 ps nominal)
     - Input changes no earlier than 30 − 27 = 3 ps after the mean arrival
   * - ``core_rst_n``, ``scan_en``
     - Input delay 300 ps
     - As ``vec_in_*``
   * - ``scan_in``, ``scan_out``
     - Half the cycle on each side of a boundary (445 and 444 ps)
     - As ``vec_in_*`` and ``vec_out_*``

The ring ports of the partition get half the ring period on each side. ``stage_id`` is tied at the top
and carries no timing.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 22 30 48

   * - Port
     - Outside
     - Left inside
   * - ``hdr_in_*``
     - Input delay 355 ps (the abutting parser)
     - 864 − 355 − 30 = 479 ps to the ingress registers
   * - ``hdr_out_*``
     - Output delay 400 ps (the farther replication engine)
     - 864 − 400 − 30 = 434 ps from the egress registers
   * - ``ring_in_*``, ``ring_out_*``
     - 5 ns
     - 4.975 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - Asynchronous
     - Bounded by a maximum delay to ``mat_reset_sync``

The ingress and egress registers therefore stand beside their pins.

Hold
----

The two middle partitions share only the root of the tree, and so do the ingress registers and
stage 0, and stage 3 and the egress registers. The 545 bits across each of these five boundaries see
5% OCV on the whole unshared path, plus 10 ps of hold uncertainty. The budgets split that OCV by where
it is timed. The launching partition checks its outputs' hold with its own tree derated early, and
the capturing partition checks its inputs' hold with its own tree derated late, both against the mean
arrival. The budgets add only what neither partition sees, 5% of the H-tree's unshared branches
(14 ps at SS), the taps' spread (7 ps) and 6 ps for flat timing, since hold inside a partition reads a
few ps worse flat than alone. Every output must hold for 30 ps after the mean arrival, so every input
may change 3 ps after it.

The key stage's registers take ``vec_in`` directly, and their hold delay must stand beside them. The
resizer would put it at the net's driver, which for an input is the pin on the west edge, and a wall of
delay cells there made the west end of the band unroutable. At the top the view of the launching
partition is derated early as a whole, and the ingress registers feed stage 0 from the top's own
column. The top must therefore add the hold delay that the views still ask for on the nets into the
partitions, in the channels and the ingress column, and flat timing decides. The scan connections
between partitions see the same case in ``shift``, nine bits a boundary.

The partition's views give each output a single clock-to-output arc, which already carries the late
derate of the partition's constraints. The top's constraints therefore derate the views' cell delays
early by 0.95 / 1.05 = 0.905, so that an early path through a partition output reads as it does in
flat timing, and keep the top's late derate of 1.05 on them, which leaves setup through those
outputs pessimistic by about 5%. Each input's hold constraint in the views leaves out the late
derate of the partition's own tree, so the top's constraints also derate the views' timing checks
early by 1.05. On top-route-22's layout, with views at the delivered clock slew, the views read hold
against flat timing as below (run view-probe-1).

.. list-table:: Hold across the boundaries, views against flat timing (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Boundary, corner
     - Flat
     - Views, no correction
     - Views, arcs 0.905
     - Views, arcs and checks
   * - Ingress, SS
     - 81.8
     - 95.1
     - 95.1
     - 81.4
   * - Ingress, FF
     - 1.2
     - 10.8
     - 10.8
     - 2.0
   * - Stage 0 to stage 1, FF
     - 42.8
     - 66.0
     - 53.9
     - 45.1
   * - Egress, SS
     - 9.0
     - 31.5
     - 11.8
     - 11.8
   * - Egress, FF
     - 19.1
     - 31.3
     - 19.0
     - 19.0

The views are written from the partition's final database, one corner a session, with the clock
slew at the clock pin that the port budgets measured at that corner on the last top (128.8 ps at SS,
124.5 ps at TT and 122.7 ps at FF on top-route-22).

The SRAM inputs need 50 ps of hold at every corner, 55 ps with the 10% derate. With 10 ps of
uncertainty and about 33 ps of clock-to-output at FF, 32 ps must be added. Five ``HB1xp67`` (about
12 ps each at FF) give 57 ps after the early derate, which also covers up to 25 ps of clock skew
toward the macro. The plan therefore allows five a pin.

Margins
-------

Every new build is a new layout (section Test, repeatability), so each repair and trim aims past
its limit by a margin that covers what moved between layouts. The margins below come from the
spread between stage-route-12 to -15 and top-route-20 to -22.

.. list-table:: Margins of the repairs and trims
   :header-rows: 1
   :widths: 30 14 56

   * - Repair or trim
     - Aims at
     - Spread that it covers
   * - Partition ECO, setup
     - +10 ps
     - Sign-off read +2.36 to +8.81 ps where the flow read +10.0 to +10.2 ps
   * - Partition ECO, hold
     - +3 ps
     - Sign-off read +0.42 to +3.02 ps at FF, never below zero
   * - Top ECO, hold
     - +8 ps
     - Sign-off read +0.001 to +6.04 ps at FF after the trims
   * - Port budgets, tap spread
     - measured + 2 ps
     - 2.8 to 4.5 ps in flat timing, 4.4 to 5.3 ps where the budgets measured it
   * - Port budgets, branch OCV
     - measured + 1 ps
     - 12.8 to 13.2 ps at SS
   * - Partition clock trim, high mark
     - 600 ps less the tap, 6 ps and 23 ps
     - Latest tap at SS 190.2 to 212.9 ps (top-route-19 to -22)
   * - Top clock trim, high mark
     - 6 ps before the partitions' latest pin
     - The top's latest register came 2.8 ps after the mark in flat timing (top-route-22)

The insertion delay at SS in top-route-22, 591.2 ps against 600 ps, was set by a register of the top
(the egress column), while the partitions' latest register came at 584.9 ps. That figure splits
into 207.6 ps of H-tree to the tap and 377.3 ps of the partition's own tree. The cheapest delay to
take out is the top's, which the flavour trim puts in to meet the partitions' registers, so the
top's high mark now stands 6 ps before the partitions' latest pin.

Hold buffers
------------

Hold buffers must stay under 10% of the cell area at each level. The estimate counts ``HB1xp67``
(0.05832 um\ :sup:`2`) against the standard cell area, taps left out, after the trial placement of
each level: 3,330 um\ :sup:`2` in the partition and 3,173 um\ :sup:`2` at the top. The lookup write
data are one 128-bit net set from the executor to all ten lookup SRAMs, and each net is fixed once at
its driver, before it branches. Every figure here is an estimate.

.. list-table:: Hold buffer estimate
   :header-rows: 1
   :widths: 12 44 10 10 10 14

   * - Level
     - Case
     - Pins
     - Each
     - Buffers
     - um\ :sup:`2`
   * - Partition
     - ``vec_in`` (545 bits)
     - 545
     - 1
     - 545
     - 31.8
   * - Partition
     - Lookup SRAM address, ``ce_in``, ``we_in`` (10 × 10)
     - 100
     - 5
     - 500
     - 29.2
   * - Partition
     - Lookup write data, shared by the ten SRAMs
     - 128
     - 5
     - 640
     - 37.3
   * - Partition
     - Action SRAM (7 + 2 + 64)
     - 73
     - 5
     - 365
     - 21.3
   * - Partition
     - Total, 3.6% of 3,330 um\ :sup:`2`
     -
     -
     - 2,050
     - 119.6
   * - Top
     - Egress registers (545 bits)
     - 545
     - 1
     - 545
     - 31.8
   * - Top
     - Counter regfiles (8 × 80: two addresses, two enables, 64 data bits, the mask tied high)
     - 640
     - 5
     - 3,200
     - 186.6
   * - Top
     - Total, 6.9% of 3,173 um\ :sup:`2`
     -
     -
     - 3,745
     - 218.4

A chain on every lookup SRAM pin instead would take 545 + 5 × (10 × 138 + 73) = 7,810 buffers, or
455.5 um\ :sup:`2` (13.7%), over the limit. Where a pin needs more than two ``HB1xp67``, one
``HB4xp67`` is smaller than three and gives about 34 ps at FF for 0.102 um\ :sup:`2`, so the hold
repair uses it there. Two a regfile pin make 640 × 2 × 0.10206 + 31.8 = 162.4 um\ :sup:`2` at the top,
or 5.1%.

Threshold voltages
------------------

At most 35% of the cells at each level are SLVT.

Power
=====

The partition grid has M1 and M2 rails along the rows and vertical M5 straps (0.12 um wide at a pitch
of 5.4 um), and its power pins are the M5 straps. The SRAMs' M4 supply pins connect to the M5 straps
that cross them. The top has M8 and M9 straps over the whole die (1.7 um wide, a VDD and VSS pair every 5.4 um, so
that each partition's M5 pins meet twice as many stacks as at the earlier 10.8 um pitch) and
reaches the partitions' pins through M6 and M7 via stacks. In the north strip and the two columns
the top has its own M1 and M2 rails and M5 straps (0.12 um, a pair every 2.7 um), which cross the
counter regfiles' M4 supply pins and are stacked up to M8.

The sign-off's static analysis draws a hardened block's current from the middle of each of its
supply pin shapes, and the M8 strap over the partitions' centre line (y 128.52 um) is VDD's. Each
VSS pin of each partition therefore has an M7 bridge (0.6 um wide, on the side away from the VDD
pin beside it) from the VSS strap below that line to the one above. V5 and V6 cuts join the bridge
to the pin all the way between the two straps, and V7 arrays join it to both straps. The H-tree's
leaves run in the next gap between the straps (``flow/mat_top/htree.tcl`` finds it).

Static IR drop adds across the levels, so the 3% per rail is shared as 2.0% inside the partition and
1.0% at the top (14 mV and 7 mV of the 0.7 V typical supply). The analysis assumes 2.5 mW for each
``fakeram_256x128`` and 1.5 mW for each 128-word SRAM (``fakeram7_128x64`` and
``fakeregfile_128x64``), so a partition's macros draw 10 × 2.5 + 1.5 = 26.5 mW.

The top's IR check must include the current of the four partitions. Each partition counts with the
power of its own sign-off run, applied at its M5 supply pins. The sign-off command does this for a
hardened block by default, and the top's configuration must not override it. The macros alone draw
4 × 26.5 + 8 × 1.5 = 118 mW (169 mA at 0.7 V) through the top's grid before any cell power. These
powers are the requirements' assumptions, so every IR figure that rests on them is an estimate.

Test
====

Scan uses ``SDFHx1``, swapped in and stitched by the project's own script, because the flow's scan
commands fail on this kit. Each partition has eight core chains (``scan_in[7:0]``, on ``core_clk``)
and one ring chain (``scan_in[8]``, on ``ring_clk``), and its scan ports are declared in its RTL with
``scan_out`` tied to 0 until stitching. The top concatenates chain n of stages 0 to 3 and of its own
flops, in that order, from ``scan_in[n]`` to ``scan_out[n]``. With its own flops last, ``scan_in``
drives the first stage as in the RTL, and only ``scan_out`` is rewired after synthesis, so that the
equivalence of the netlist with the RTL reaches every partition input. The synchronizer flops are plain flops and join the chain
of their clock. The four asynchronous flops of the two ``mat_reset_sync`` stay out of the chains,
since ASAP7's scan flops have no asynchronous reset.

Repeatability
-------------

The flow pins its thread counts (6 for the partition's stages, 8 for the top's), and on one machine
a stage repeats exactly. The partition's clock-tree stage, run four times on the same placed
database, by hand and by make from two checkouts, wrote four identical databases, the same one that
stage-route-14's build had written (repeat-probe-1). A build on another machine need not: the clean
build of stage-route-15 left its clock-tree stage with a different database from the same input,
first in the mirroring pass of the detailed placer (HPWL 338,163.2 um against 338,162.7 um), and the
same stage with the C library's AVX2 and FMA routines turned off gave yet another (339,395.3 um
after legalization). The top's tap and hold trim stage, run twice, wrote the same database as
top-route-22's build. Floating-point results depend on the host's instruction set, so every build on
a new machine is a new layout, and the margins in section Margins are sized for that.

Model checking
==============

The ring handshake and the counter pipeline are model-checked in Murphi before their RTL is written,
at the smallest size at which requests collide. ``make model`` runs both, outside CI.

The handshake model holds one node with its ring side and core side, the synchronized ``req``,
``ack`` and reset flag, the command and result registers, a host that sends programs of three
commands, and either reset at any step. It checks that an acknowledge completes only the command that
raised its request, that the ring side copies only a result loaded for its own command, that a
command cancelled by a core reset is never executed after it, that commands execute in order, and
that the node always returns to idle. It leaves out the byte framing and the error status, the other
nodes, the slot timing of table writes (a slot may come at any core edge or not) and the clock ratio
(the two sides step in any order, and a synchronizer may lag by one edge of its clock).

The counter pipeline model holds one bank of two words, cycle by cycle, with the E1 to E4 registers,
forwarding at distances one to three and the valid vector. Hits, reads and clears arrive at every
spacing, and every read must return the exact count since the last clear or reset. It leaves out the
other seven banks, which are copies, counts beyond modulo 4, increments beyond 2 and the handshake
that delivers a read or clear, which enters the bank directly.

.. list-table:: Model runs (``make model``)
   :header-rows: 1
   :widths: 36 24 40

   * - Model
     - States
     - Result
   * - Ring handshake
     - 253,098
     - No error
   * - Counter pipeline
     - 251,505
     - No error
   * - Counter pipeline without forwarding at distance 3
     - 29,597
     - Fails with "ring read returned a wrong count" on a read three cycles after a hit

The handshake model led to rules that the plan did not state, and they stand in the sections above.
The core side's reset flag holds until the core side has seen ``req`` low, the host confirms its last
write with a poll and resends the last accepted command after a ring reset, each reset spans two
synchronizer delays of the other side, and the indication wins over an acknowledge seen at the same
edge.

Testbench
=========

The self-checking testbench (``tb/mat_tb.sv``) drives ``mat_top`` at its ports only, and the reference
model (``model/mat_model_pkg.sv``) predicts every output from this specification and the interface.
The model checks each header that leaves ``hdr_out`` and the edge at which it leaves, each byte on
``ring_out`` with the statuses that its node may write, and each counter read against its count.
Where the outcome is free, as for a command that a reset cancels or a status at the edge of a busy
period, the model takes any allowed outcome and follows the one seen. The partition has no bench of
its own and is tested as the four stages of the top. Each run prints its progress and ends with BENCH
PASS or BENCH FAIL, and the sign-off command runs the twelve runs below on both levels
(``signoff run signoff/mat_top.toml --only bench``).

The bench holds every reset after power-up at exactly its minimum length from section Minimum lengths,
computed from the clock periods of the run. The ring clock runs at 2.3 ns, at 1 ns in the two steered
runs (``+test=match`` and ``+test=update``) and at ``+ring_ns`` where a run gives it. With ``core_clk``
at 0.889 ns and the ring at 2.3 ns, a core reset lasts 11.867 ns and a ring reset 10.456 ns.
Both edges of every reset stay at least 80 ps from each clock edge, or an eighth of the shorter
period if that is less, so the edge at which a reset takes hold is known. The bench also measures both
periods at the clock ports and fails a run in which either reset is released before its minimum for
those periods, so you can't shorten a reset by accident. The last lines of a run give how many
releases of each reset were at the minimum.

A transfer between the clocks is the handshake of one command, from the edge at which its node takes
the status byte to the edge at which the ring side sees ``ack`` fall. In ``+test=reset_min`` a core
reset, and both resets from one start, are asserted in each core cycle from nine before the status
byte to 29 after it, and take hold three core edges later. A ring reset alone takes hold at each ring
edge from 0 to 14 after the status byte, with the status byte in each quarter of its core cycle. Both
spans reach six ring periods and fourteen core periods past the status byte, which covers the four
synchronizer delays of the handshake (at most three edges each) and the command itself. Each step is
run on a stage node (a mask write) and on the top node (a counter read or clear).

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 44 36

   * - Run
     - What it exercises
     - How it checks
   * - ``+test=workload``
     - Full rate for 4,000 cycles, with counter reads and clears in the background
     - Headers against the model. One header leaves in each cycle, the latency is 26 cycles for
       all of them, and the counters are read and checked at the end.
   * - ``+test=match``
     - Rules, actions and tag chains, with the byte selects steered over every byte, a lookup word
       rewritten to clear a bit, and rules disabled and enabled again
     - Every header against the model. Nine tenths of the steered requests must be served.
   * - ``+test=update``
     - Table writes and select moves in mid-traffic. At full rate a lookup write waits, a second
       command to its node gets busy and a counter read at the top is served.
     - Every header and status against the model, with the expected busy and accepted statuses
       checked by the bench
   * - ``+test=counters``
     - Every pattern of hit, miss and bubble over four cycles, hits on one rule at distances one to
       five, and reads and clears in mid-traffic
     - Each counter read against the model's count
   * - ``+test=counter_reset``
     - A core reset with full counters, after which only one bank's word is read or cleared
     - Both words of the rule are read and checked against the model's count
   * - ``+test=ring_errors``
     - Undefined opcodes, short and long commands, commands that name no node, an abandoned
       command, stray bytes, and a bad command at a node whose write waits
     - The expected error, busy or unchanged byte for each command
   * - ``+test=ring_reset``
     - A ring reset alone in each of 16 ring cycles after a write's status byte, four with bytes on
       the ring and a poll in the first ring cycle after the reset, four in mid-traffic with commands
       in flight to two stages and the top. Then the top node's request is dropped before each core
       edge from 2 to 20 of a counter read, with and without a hit that holds the read back.
     - The first byte after the reset is carried and the poll accepted. A different command right
       after the reset must be accepted, and the counters are read and checked at the end.
   * - ``+test=core_reset``
     - A core reset alone at each of 24 core cycles after a counter read's status byte, and with a
       write waiting at full rate. Two resets in mid-traffic have a header in the first cycle after
       the reset and a poll that reaches its node in the first ring cycle after the busy period, and
       four have commands in flight to every node.
     - The header driven for the last edge in reset is dropped and the next one taken. The poll is
       not busy, the cancelled write gets aborted, and a read return after the reset gets error.
   * - ``+test=reset_min``
     - Each reset alone and both together in each cycle of a transfer, as described above, and
       then 24 resets of a random kind (core, ring, both from one start, both overlapping) at a
       random phase, each from a random state of traffic and commands in flight
     - In the first part, the first header, ring byte or command after each reset is taken.
       Commands that a reset may have cut or cancelled are sent again and must be accepted, each
       node answers a poll, and the counters are read and checked at the end.
   * - ``+test=real_clocks +ring_ns=10``
     - The ring clock at the 10 ns of ``func``, with traffic, table writes and counter access, then
       a ring reset and a core reset
     - Every header, status and counter read against the model
   * - ``+test=random +seed=1`` and ``+seed=2``
     - A seeded mix of rates, gaps in ring commands, table writes, counter access, resets and bad
       opcodes
     - Every header, status and counter read against the model
