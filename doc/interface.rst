========================
Mirabilite-MAT interface
========================

``mat_top`` takes one header vector in every ``core_clk`` cycle on ``hdr_in`` and returns it on
``hdr_out`` with the actions of its four stages applied. A host writes the tables and reads the
counters over the ring ports on ``ring_clk``. The partition ``mat_stage`` is one of the four stages,
hardened on its own. The vector and action layouts, the match rules and the derivations of every
timing figure are in the specification. Clocks and resets are named there too.

Ports
=====

mat_top
-------

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 20 39

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - Asynchronous
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - Asynchronous
     - Ring reset, active low
   * - ``hdr_in_valid``
     - in
     - 1
     - ``core_clk``
     - A header is on ``hdr_in_data``
   * - ``hdr_in_data``
     - in
     - 544
     - ``core_clk``
     - Header vector, ignored while ``hdr_in_valid`` is 0
   * - ``hdr_out_valid``
     - out
     - 1
     - ``core_clk``
     - A header is on ``hdr_out_data``
   * - ``hdr_out_data``
     - out
     - 544
     - ``core_clk``
     - Header vector with the actions applied, not specified while ``hdr_out_valid`` is 0
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A byte is on ``ring_in_data``
   * - ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - First byte of a command, ignored while ``ring_in_valid`` is 0
   * - ``ring_in_last``
     - in
     - 1
     - ``ring_clk``
     - Last byte of a command (its status byte), ignored while ``ring_in_valid`` is 0
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Byte, ignored while ``ring_in_valid`` is 0
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_last``
     - out
     - 1
     - ``ring_clk``
     - As on ``ring_in``
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Byte, not specified while ``ring_out_valid`` is 0
   * - ``scan_en``
     - in
     - 1
     - Static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 9
     - Chains 0 to 7 ``core_clk``, chain 8 ``ring_clk``
     - Scan chain inputs, used only in ``shift``
   * - ``scan_out``
     - out
     - 9
     - As ``scan_in``
     - Scan chain outputs, not specified in ``func``

The control outputs (``hdr_out_valid``, ``ring_out_valid``, ``ring_out_first``, ``ring_out_last``) are
0 from the third edge of a reset of their clock domain (section Resets) and never unknown after it.
Outside a reset, ``ring_out_first`` and ``ring_out_last`` are not specified while ``ring_out_valid`` is
0. The data outputs may be unknown until the first valid transfer after power-up.

mat_stage
---------

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 20 39

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     -
     - Clocks. ``core_clk`` enters at the tap pin in the centre of the partition.
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``, synchronous
     - Core reset, active low, from the top's reset distribution
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``, synchronous
     - Ring reset, active low, from the top's reset distribution
   * - ``stage_id``
     - in
     - 2
     - Static
     - Ring address of the stage, tied to k for ``u_stagek``
   * - ``vec_in_valid``
     - in
     - 1
     - ``core_clk``
     - A header is on ``vec_in_data``
   * - ``vec_in_data``
     - in
     - 544
     - ``core_clk``
     - Header vector from the previous stage's output register (the ingress register for stage 0)
   * - ``vec_out_valid``
     - out
     - 1
     - ``core_clk``
     - A header is on ``vec_out_data``
   * - ``vec_out_data``
     - out
     - 544
     - ``core_clk``
     - Header vector with this stage's action applied, not specified while ``vec_out_valid`` is 0
   * - ``match_hit``
     - out
     - 1
     - ``core_clk``
     - 1 for a valid header that arrived with ``drop`` = 0 and matched a rule
   * - ``match_rule``
     - out
     - 7
     - ``core_clk``
     - The rule, not specified while ``match_hit`` is 0
   * - ``match_len``
     - out
     - 14
     - ``core_clk``
     - The header's ``frame_len``, not specified while ``match_hit`` is 0
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring byte from the previous node
   * - ``ring_in_first``, ``ring_in_last``
     - in
     - 1
     - ``ring_clk``
     - First and last byte of a command, ignored while ``ring_in_valid`` is 0
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Byte, ignored while ``ring_in_valid`` is 0
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_last``
     - out
     - 1
     - ``ring_clk``
     - Ring byte to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Byte, not specified while ``ring_out_valid`` is 0
   * - ``scan_en``
     - in
     - 1
     - Static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 9
     - Chains 0 to 7 ``core_clk``, chain 8 ``ring_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - As ``scan_in``
     - Scan chain outputs, tied to 0 in the RTL and stitched after synthesis

The partition takes both resets synchronously. Its flops are reset at every edge of their clock at
which the reset input is 0, and run from the first edge at which it is 1. Each reset input must stay 0
for at least 4 ``core_clk`` periods plus 4 ``ring_clk`` periods. ``ring_out_valid``, ``ring_out_first``
and ``ring_out_last`` are 0 after every ``ring_clk`` edge at which ``ring_rst_n`` is 0. A header on
``vec_in`` before edge e reports its match on ``match_*`` after edge e + 4 and leaves on ``vec_out``
after edge e + 5, so the match port leads the vector by one cycle. The partition's ring node forwards
each byte to ``ring_out`` one ``ring_clk`` cycle after it takes it from ``ring_in``.

Header path
===========

A header driven on ``hdr_in`` in the cycle before ``core_clk`` edge t leaves on ``hdr_out`` after
edge t + 25. A testbench that samples at the edges counts 26 cycles, the same for every header. Headers
leave in the order they came, one for each header taken, and a bubble (``hdr_in_valid`` = 0) leaves
as a bubble. There is no stall and no ready signal.

Each stage applies the match rules of the specification, section Match stage, with the tables that it
holds when the header reaches it. A header that arrives with ``drop`` = 1 passes every stage unchanged
and is not counted.

Ring commands
=============

A command is a run of valid bytes from ``first`` = 1 to ``last`` = 1. Its length counts the valid bytes
from byte 0 to the status byte, and idle cycles between them do not count. The host sends the status
byte as 0x00. Data bytes are little endian, so data byte j carries bits 8j + 7 to 8j of the word.

.. list-table:: Commands
   :header-rows: 1
   :widths: 15 16 22 16 17 8

   * - Byte 0 (node)
     - Byte 1 (opcode)
     - Byte 2 (table)
     - Byte 3 (index)
     - Data bytes
     - Length
   * - ``stage_id`` (0 to 3)
     - 0x01 write
     - 0 to 9 (``LOOKUPS`` − 1): lookup l
     - Word 0 to 255
     - 16
     - 21
   * - ``stage_id``
     - 0x01 write
     - 0x40: action
     - Rule 0 to 127
     - 8
     - 13
   * - ``stage_id``
     - 0x01 write
     - 0x80: rule-enable mask
     - 0
     - 16
     - 21
   * - ``stage_id``
     - 0x01 write
     - 0x81: byte select
     - l = 0 to 8 (``LOOKUPS`` − 2)
     - 1 (value 0 to 67)
     - 6
   * - 4 (top)
     - 0x02 read request
     - Bank 0 to 7
     - Rule 0 to 127
     - 0
     - 5
   * - 4
     - 0x03 read return
     - Bank 0 to 7
     - Rule 0 to 127
     - 8, written by the node
     - 13
   * - 4
     - 0x04 clear
     - Bank 0 to 7
     - Rule 0 to 127
     - 0
     - 5
   * - 0 to 4 (any node)
     - 0x05 poll
     - 0
     - 0
     - 0
     - 5

Byte 0 values from 5 to 255 name no node. The node writes the status into the status byte as the
command passes. When more than one status applies, busy comes first, then aborted, then error, then
accepted. A node answers busy if, when byte 0 passes, it is pending or sees its core side in reset
(section Resets), even if that has ended by the time the status byte comes. It also answers busy if it
sees its core side in reset when the status byte passes. A node is pending from the status byte of a
write, read request or clear that it accepted until that command has completed. A poll is accepted
when the node is not pending and starts nothing, so you use it to learn whether the node's last
command has completed.

.. list-table:: Status
   :header-rows: 1
   :widths: 8 12 10 70

   * - Code
     - Status
     - Taken
     - What you do next
   * - 0x00
     - none
     - No
     - Nothing was addressed. Check byte 0. After a ring reset, resend the command.
   * - 0x01
     - accepted
     - Yes
     - You may send the node its next command
   * - 0x02
     - busy
     - No
     - Resend the same command before any other command to that node
   * - 0x03
     - error
     - No
     - The command is wrong for that node, and the node's state is unchanged
   * - 0x04
     - aborted
     - No
     - A core reset cancelled the node's pending command. Reload the node (section Resets), then send
       this command again.

A node answers error for an opcode or table that it does not have, an index or value out of the ranges
above, or a length other than the table's. A poll whose table or index byte is not 0 gets error. A
command of two to four bytes that names a node gets error in its last byte. A single byte with both
``first`` and ``last`` set addresses no node and passes unchanged. The top node also answers error to a
read return when it holds no read result or holds one for another bank or index. It discards the held
result when it accepts a read request, and at either reset, but not at a clear.

For a read return with status accepted, data bytes 0 to 7 carry the counter value. With any other
status they are not specified. A read return starts no work in the core domain, can be repeated and
returns the same value as long as the result is held.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 34 12 14

   * - Node
     - Table
     - Words
     - Word
     - Reset value
     - Takes effect
   * - Stage
     - Lookup l
     - 256
     - 128 bits. Bit r set: rule r accepts the byte value equal to the word's index.
     - None, kept through both resets
     - In the first cycle with a bubble at the key register
   * - Stage
     - Action (0x40)
     - 128
     - 64-bit action word of rule r
     - None, kept through both resets
     - In the first cycle with a bubble at the match register
   * - Stage
     - Rule-enable mask (0x80)
     - 1
     - 128 bits. Bit r set: rule r is enabled.
     - 0 at a core reset
     - At the edge after the core side takes it
   * - Stage
     - Byte select (0x81)
     - 9
     - Byte (0 to 67) of the stage's input vector that addresses lookup l
     - 0 at a core reset
     - At the edge after the core side takes it
   * - Top
     - Counter bank (0 to 7)
     - 128
     - 64-bit count of word r, modulo 2\ :sup:`64`, as the specification's section Counters assigns
       the banks
     - 0 at a core reset
     - Read and cleared by command

Only the ring writes the tables. None of them can be read back except the counters.

Timing of operations
====================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Operation
     - Timing
   * - Header
     - 26 ``core_clk`` cycles from ``hdr_in`` to ``hdr_out`` (section Header path)
   * - Ring byte
     - A byte driven on ``ring_in`` before ``ring_clk`` edge e is taken by the top node at edge e and
       by stage k's node at edge e + 1 + k. It is on ``ring_out`` after edge e + 4 (five nodes), 5
       cycles for a testbench that samples at the edges.
   * - Status and read data
     - Written as the bytes pass the node, so a command returns complete 5 ring cycles after it was
       sent, whatever its status
   * - Pending time
     - A node is pending from the status byte of an accepted command until its ring side has seen the
       acknowledge fall. It is free within 8 ``ring_clk`` periods plus 6 ``core_clk`` periods of the
       core edge at which its command executes (for a read or clear, the edge at which the result
       register takes the value). A poll tells you whether the node is still pending.
   * - Lookup or action write
     - Executes in a slot, the first cycle with a bubble at its stage's key register (lookup) or match
       register (action). While no slot comes, the node stays pending.
   * - Mask or byte-select write
     - Executes at once, so every cycle is a slot for it
   * - Any table write
     - Let t be the ring edge at which the node takes the write's status byte. The write takes effect
       at a core edge after t, and no later than the edge that ends the first slot that starts 2 ring
       periods plus 6 core periods after t. A header uses the new word if it reads the word after that
       edge. It reads the byte select at its key register (edge 2 + 6k of the specification's header
       pipeline), the lookup word at edge 3 + 6k, the mask at its match register (5 + 6k) and the
       action word at 6 + 6k. The host sees that the write has taken effect once the next command to
       that node (a poll, for example) comes back with a status other than busy.
   * - Read request or clear
     - Executes in the first cycle in which that stage reports no hit. While every header hits there,
       the top node stays pending.
   * - Read return
     - Answered in passing, never pending

Where requests meet
===================

Reads, writes and hits are related below through events that a testbench sees at the ports: a header
leaving ``hdr_out``, a header driven on ``hdr_in``, a byte driven on ``ring_in`` and a byte on
``ring_out``. No reset occurs in these cases. "The next command" means the next command to the same
node that does not come back busy, such as a poll.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A table write and headers that use the same word (lookup word, action word, mask or byte
       select)
     - Every header uses either the old word or the new one, whole. Every header that left
       ``hdr_out`` before the write's status byte was driven on ``ring_in`` used the old word. Every
       header driven on ``hdr_in`` after the first byte of the next command has appeared on
       ``ring_out`` uses the new one. In between either is correct, and once a header has used the new
       word every later header does. Rewrite a rule under its mask bit to keep half-written rules out
       of this window.
   * - A counter hit and a read of the same word
     - The read sees every hit that reached the bank before it. Its value counts every hit of every
       header that left ``hdr_out`` before the read request's status byte was driven on ``ring_in``.
       It counts no hit of a header driven on ``hdr_in`` after the first byte of the read return that
       delivered it appeared on ``ring_out``. In between, the hits it counts are the earliest in header
       order.
   * - A counter hit and a clear of the same word
     - No hit is lost and the clear is never lost. Each hit falls either before the clear (and is
       cleared) or after it (and counts from zero), in header order. The bounds are those of a read,
       with the next command to the top node in place of the read return.
   * - Hits on one rule at distances of one to five cycles, or any other spacing
     - Each hit counts exactly once
   * - The packet word and the byte word of one rule
     - Independent. Reading or clearing one leaves the other as it was.
   * - A command to a pending node
     - busy. The command is not taken and the node's state does not change. Resend it.
   * - Commands to two nodes at once
     - Independent. They may complete in either order.
   * - A read request while the top node holds a result
     - Accepting the read request discards the held result. Until the new read completes a read
       return gets busy, and after it a read return for the old word gets error.
   * - A clear of a word whose read result is held
     - The held result keeps the value read before the clear
   * - A lookup or action write at full rate
     - Waits in its node until a bubble comes, and later commands to that node get busy. Other nodes
       are not affected.

Host rule
=========

Keep at most one command outstanding per node. Send a node its next command only after the previous
one came back accepted, and resend a busy command before any later command to that node. Without this
rule a command that got busy could be overtaken by a later one and run after it. A command that came
back error or aborted was not taken and is no longer outstanding. You see that a write has completed
when the next command to its node comes back accepted, so confirm your last write to a node with a
poll. Commands to different nodes are independent and may follow each other on the ring without a gap.
Commands are idempotent, so resending one that did complete leaves the same state.

Clocks
======

The rules of the interface hold at any ratio of the two clock periods. Timing is closed at 889 ps
(``core_clk``) and 10 ns (``ring_clk``).

Resets
======

Both clocks must run during a reset. Outside a reset either clock may stop, and the work that needs it
waits until it runs again. The minimum lengths of ``core_rst_n`` and ``ring_rst_n`` are in the
specification, section Resets. No port accepts a transfer while the logic behind it is in reset:
``hdr_in`` is ignored during a core reset, ring bytes are dropped during a ring reset, and a node whose
core side is in reset answers busy.

Entry and release
-----------------

Edges below are counted from the change of the reset input, which is taken at the next edge of its
clock. An input that changes within the synchronizer's setup window is taken one edge later, so every
edge below can be one later.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Edge of the reset's clock
   * - ``core_rst_n`` falls
     - A header can still leave ``hdr_out`` after edges 1 and 2. The stages and the top's logic are
       reset from edge 3, so from edge 3 ``hdr_out_valid`` is 0 and every header in flight is lost.
       Headers taken at edges 1 to 3 are lost too. The ingress register is reset from edge 4.
   * - ``core_rst_n`` rises
     - The stages and the top's logic run from edge 5. The ingress register runs from edge 6, so the
       header driven for edge 6 is the first one taken, and it leaves ``hdr_out`` after edge 31.
   * - ``ring_rst_n`` falls
     - A byte can still leave ``ring_out`` after edges 1 and 2. From edge 3 every node drives
       valid = 0 and drops the bytes it receives.
   * - ``ring_rst_n`` rises
     - Every node runs from edge 5. The byte driven for edge 5 is the first that the ring carries.

A reset that falls again before edge 3 after its rise continues the earlier one. A later fall starts a
new reset.

Core reset
----------

A core reset loses the headers in flight and their counts. Afterwards the masks and byte selects are 0
and every counter reads zero, so headers pass unchanged and uncounted until you write the masks. The
lookup and action words keep their contents, except a write that the reset cancelled, which may or may
not have landed. The top node discards its held read result, so a read return gets error until a new
read request has completed.

Each node sees its core side in reset, and answers busy, from at most three ring cycles after the core
side enters reset (core edge 3 after ``core_rst_n`` falls) until at most three ring cycles after the
core side runs again (core edge 5 after ``core_rst_n`` rises). The core side counts as running only
once it has seen the node's request low, which for a reset of at least its minimum length has already
happened when it leaves reset. A command accepted before the node sees the reset counts as pending and
is cancelled, even if the core side was already in reset when it was accepted. The first command after
the busy period gets aborted if a command was cancelled, and is taken normally otherwise.

The ring shows a core reset only to a node that had a command pending or received one during the reset,
so reload every stage after every core reset. To reload a stage, write its byte selects and every
lookup or action word whose write you had not seen completed, and write its mask last. The top node
needs no reload, since every counter reads zero.

.. list-table:: Core reset alone, by phase of the transfer at the reset
   :header-rows: 1
   :widths: 20 36 44

   * - Phase
     - The command
     - What the host sees
   * - Request raised
     - Not executed
     - busy until the core side runs again, then aborted once
   * - Command taken
     - A mask or byte-select write may have executed, and the reset sets it to 0. A table write has
       not executed.
     - busy, then aborted
   * - Waiting for a slot
     - Not executed
     - busy, then aborted
   * - Executed and acknowledged
     - Executed. A mask or byte select is then set to 0 by the reset, a table word stays written.
     - busy, then aborted. A read result is discarded, so a read return gets error.
   * - Result copied, request falling, acknowledge falling
     - Executed
     - busy, then aborted or not (either is correct, depending on whether the ring side saw the
       acknowledge fall before it saw the reset). A read return answered before the ring side sees the
       reset gets the value, and after that it gets error.

Ring reset
----------

A ring reset leaves the header path, the tables and the counters as they are. Bytes on the ring during
the reset are dropped, so a command in flight comes back cut, not at all, or, when the reset fell
between its bytes, whole with the status byte as sent (none). A command that comes back with none was
not executed. The ring reset clears every node's pending command, held read result and aborted
indication. A ring reset of at least its minimum length leaves every node free when it ends, so the
first command to each node is taken normally, and a read return gets error until a new read request has
completed. Resend to each node the last command that it accepted, every command that came back cut and
every command that came back with status none. The accepted one was either dropped or executed, and
running it again leaves the same state.

.. list-table:: Ring reset alone, by phase of the transfer at the reset
   :header-rows: 1
   :widths: 20 80

   * - Phase
     - The command
   * - Request raised
     - Executed or not. The core side may have taken the request before it fell, but it never
       executes the command after the ring reset has ended.
   * - Command taken
     - Executed or not. A mask or byte-select write has executed once the edge after the core side
       took it has passed.
   * - Waiting for a slot
     - Not executed, unless the slot came before the core side saw the request fall
   * - Executed and acknowledged
     - Executed
   * - Result copied, request falling, acknowledge falling
     - Executed. A read result held by the ring side is lost.

Both resets
-----------

When both resets overlap, each domain behaves as its own table says, and the ring reset clears any
aborted indication. After both have ended, a node answers busy until its ring side sees the core side
running, and then takes commands normally.
