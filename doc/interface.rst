===================================
MONAL-FST Interface Specification
===================================

1. Interfaces
=============

MONAL-FST has four streaming interfaces on ``core_clk``. Commitments and
commands come in, and challenges and query indices go out, each under a
valid/ready handshake. A four-phase register port on ``cfg_clk`` gives
configuration and status, and the scan ports give test access. The two
clocks are asynchronous to each other. Every output is driven from a register,
and no path runs combinationally from an input to an output.

The function behind the ports (field, permutation, duplex, grinding and query
sampling) is defined in the MONAL-FST Specification, sections 3 to 8. The top
has the parameter ``TILES`` (even, 12 to 16, 16 by default).

2. Top ports
============

The ports of ``monal_fst`` are listed below. A budget is the delay outside the
macro, counted from the mean clock arrival at the port registers. The minimum
outside delay is 0 ps where the budget gives no range.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget
   * - ``core_clk``
     - in
     - 1
     - 
     - west
     - Period 941 ps
   * - ``cfg_clk``
     - in
     - 1
     - 
     - west
     - Period 4.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - None
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - None
   * - ``cmt_valid``
     - in
     - 1
     - core
     - west
     - 424 ps
   * - ``cmt_data``
     - in
     - 248
     - core
     - west
     - 424 ps
   * - ``cmt_ready``
     - out
     - 1
     - core
     - west
     - 376 ps
   * - ``cmd_valid``
     - in
     - 1
     - core
     - west
     - 424 ps
   * - ``cmd_data``
     - in
     - 16
     - core
     - west
     - 424 ps
   * - ``cmd_ready``
     - out
     - 1
     - core
     - west
     - 376 ps
   * - ``chl_valid``
     - out
     - 1
     - core
     - east
     - 376 ps
   * - ``chl_data``
     - out
     - 124
     - core
     - east
     - 376 ps
   * - ``chl_ready``
     - in
     - 1
     - core
     - east
     - 424 ps
   * - ``qry_valid``
     - out
     - 1
     - core
     - east
     - 376 ps
   * - ``qry_index``
     - out
     - 32
     - core
     - east
     - 376 ps
   * - ``qry_ready``
     - in
     - 1
     - core
     - east
     - 424 ps
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - cfg
     - west
     - 2.0 ns
   * - ``reg_addr``
     - in
     - 16
     - cfg
     - west
     - 2.0 ns
   * - ``reg_wdata``
     - in
     - 32
     - cfg
     - west
     - 2.0 ns
   * - ``reg_ack``
     - out
     - 1
     - cfg
     - west
     - 2.0 ns
   * - ``reg_rdata``
     - out
     - 32
     - cfg
     - west
     - 2.0 ns
   * - ``scan_en``
     - in
     - 1
     - core, cfg
     - west
     - 1.0 to 2.0 ns in ``shift``
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - None (constant in each mode)
   * - ``scan_in``
     - in
     - 10
     - core
     - west
     - 2.0 ns in ``shift`` (``scan_in[8]`` on cfg)
   * - ``scan_out``
     - out
     - 10
     - core
     - east
     - 2.0 ns in ``shift`` (``scan_out[8]`` on cfg)

In the functional mode ``scan_en`` and ``test_mode`` are low. In the
``shift`` mode both clocks run at 250 MHz as the test clock, ``test_mode`` is
high, and the scan budgets apply. The test controller then changes
``scan_en`` only within its budget, between 1.0 and 2.0 ns after a rising
edge of the test clock. It is thus settled 2.0 ns before the next edge, and the
macro's scan enable tree, which reaches the ``SE`` pin of every flip-flop
(8,572 in each tile and 1,744 in the top), settles in the remainder.

3. Stream handshake
===================

A transfer takes place at a rising edge of ``core_clk`` at which valid and
ready are both high. The rules below hold for the four streaming interfaces.

- An output valid (``chl_valid``, ``qry_valid``) that has risen stays high,
  with its data unchanged, until the transfer. Only a core reset drops it
  earlier.
- The block takes an input only at a transfer, and it does not require the
  sender to hold valid or data before it.
- No ready depends combinationally on the valid of the same interface.
- ``cmd_ready`` is high only while the sequencer is idle and out of reset.
- ``cmt_ready`` is high only while an ``OBSERVE_COMMITMENT`` waits for its next
  commitment.
- ``cmd_ready`` and ``cmt_ready`` are high at most every other cycle, since a
  cycle with ready is always followed by one without.
- A command that sends outputs ends when its last output has been transferred,
  and ``cmd_ready`` stays low until then.

4. Register port
================

The register port is a four-phase request/acknowledge handshake on
``cfg_clk``. One access runs in the steps below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Host
     - Block
   * - 1
     - With ``reg_ack`` low, drives ``reg_write``, ``reg_addr`` and
       ``reg_wdata`` and raises ``reg_req``.
     - 
   * - 2
     - Holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
     - Carries out the access in the core domain and raises ``reg_ack``, with
       the read value on ``reg_rdata`` for a read and 0 for a write.
   * - 3
     - Takes ``reg_rdata`` and drops ``reg_req``.
     - Holds ``reg_ack`` and ``reg_rdata``.
   * - 4
     - Waits for ``reg_ack`` to fall before the next access.
     - Drops ``reg_ack``.

``reg_write``, ``reg_addr`` and ``reg_wdata`` may change together with the
rise of ``reg_req`` and must then stay stable until ``reg_req`` falls. ``reg_rdata`` is valid only while
``reg_ack`` is high and is not defined at other times. The time to
``reg_ack`` is not fixed, because each access crosses into the ``core_clk``
domain and back.

5. Commands
===========

A command is one transfer on ``cmd_data[15:0]``, with the opcode in bits
[15:12] and the argument in bits [11:0]. The encoding is given below.

.. list-table::
   :header-rows: 1
   :widths: 9 22 33 36

   * - Opcode
     - Command
     - Argument
     - Seen at the ports
   * - 0x0
     - ``NOP``
     - Ignored.
     - Nothing.
   * - 0x1
     - ``OBSERVE_COMMITMENT``
     - n - 1, with n from 1 to 4096.
     - n commitments are taken on the ``cmt_`` port.
   * - 0x2
     - ``SAMPLE_CHALLENGE``
     - n - 1, with n from 1 to 4096.
     - n challenges are sent on the ``chl_`` port.
   * - 0x3
     - ``GRIND``
     - Bits [4:0] hold the difficulty d. Bits [11:5] are reserved and
       ignored.
     - ``STATUS`` and ``GRIND_NONCE`` are updated, or ``ERROR[2]`` is set.
   * - 0x4
     - ``SAMPLE_QUERIES``
     - Bits [5:0] hold k and bits [11:6] hold n - 1, with n from 1 to 64.
     - n indices are sent on the ``qry_`` port. A k outside 1 to 30 sets
       ``ERROR[1]`` and sends nothing.
   * - 0x5
     - ``RESET_TRANSCRIPT``
     - Ignored.
     - Nothing.
   * - 0x6 to 0xF
     - Reserved
     - Ignored.
     - ``ERROR[0]`` is set and the command is otherwise ignored.

6. Word order
=============

Every field element is a 31-bit word. The word order of the data ports is
given below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - Order
   * - ``cmt_data``
     - Word i (i = 0 to 7) is ``cmt_data[31*i +: 31]``, and word 0 is observed
       first. A word at or above p is reduced by subtracting p.
   * - ``chl_data``
     - Coefficient j of X^j (j = 0 to 3) is ``chl_data[31*j +: 31]``. It is
       sample s_j, and s_0 is squeezed first.
   * - ``qry_index``
     - The index lies in bits [k-1:0], and the upper bits are zero.
   * - ``reg_wdata``, ``reg_rdata``
     - Bit b is bit b of the register (section 7).

7. Registers
============

Every register is 32 bits wide and lives in the ``core_clk`` domain. Bits
[1:0] of ``reg_addr`` are ignored. A read of an unmapped address returns 0
and a write to it is ignored, as is a write to a read-only register. Bits not
listed read 0. The map is given below.

==========  ===============  ======  ============  ============================================
Address     Name             Access  Reset         Contents
==========  ===============  ======  ============  ============================================
0x0000      ``ID``           RO      0x4D465354    Block identifier ("MFST")
0x0004      ``CONFIG``       RO      0x00010010    Tile count and layout revisions (below)
0x0008      ``STATUS``       RO      0             Command and grind state (below)
0x000C      ``ERROR``        RW1C    0             Sticky error flags (below)
0x0010      ``GRIND_START``  RW      0             [31:0] first nonce of the next grind
0x0014      ``GRIND_NONCE``  RO      0             [30:0] winning nonce of the last success
==========  ===============  ======  ============  ============================================

The fields of ``CONFIG`` are fixed in the layout and are defined below. The
two revisions are numbered as given in the MONAL-FST Specification, section 20.

=======  ====================================================================
Bits     Contents
=======  ====================================================================
7:0      Tile count, ``TILES`` (16)
15:8     Metal revision (0)
23:16    Base-layer revision (1)
=======  ====================================================================

Each release reads the value of ``CONFIG`` given below, so software can tell
the masks apart.

=======  ===================  ==============  ============
Release  Base-layer revision  Metal revision  ``CONFIG``
=======  ===================  ==============  ============
1.0      0                    0               0x00000010
1.1      0                    1               0x00000110
2.0      1                    0               0x00010010
=======  ===================  ==============  ============

The bits of ``STATUS`` are defined below. Bits 2 and 3 take a grind's outcome
when it is decided, together with ``GRIND_NONCE`` on success and at the latest
when bit 1 falls. Exactly one of them is then set.

====  ===========  ===========================================================
Bit   Name         Meaning
====  ===========  ===========================================================
0     busy         Set from the first ``core_clk`` edge after the command's
                   transfer until the edge at which ``cmd_ready`` rises at its
                   end. ``NOP``, ``RESET_TRANSCRIPT``, a reserved opcode and
                   ``SAMPLE_QUERIES`` with k outside 1 to 30 end at that first
                   edge and do not set it.
1     grinding     Set from the first ``core_clk`` edge after a ``GRIND``'s
                   transfer until the edge at which ``cmd_ready`` rises at its
                   end.
2     found        The last grind decided found a nonce.
3     exhausted    The last grind decided exhausted the nonce space.
====  ===========  ===========================================================

The bits of ``ERROR`` are set by the sequencer and stay set until the host
writes 1 to them. Writing 0 leaves a bit unchanged. An error does not stop
the sequencer, which goes on with the next command.

====  =====================================================================
Bit   Set by
====  =====================================================================
0     An illegal command (reserved opcode).
1     A ``SAMPLE_QUERIES`` whose k lies outside 1 to 30.
2     A ``GRIND`` that exhausted the nonce space, or whose start is at or
      above p.
====  =====================================================================

8. Reset
========

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is synchronized into its
own domain on assertion as well as on release. In the functional mode the
logic behind a port takes its reset at the fourth or fifth rising edge of
``core_clk`` after ``core_rst_n`` falls, or at the third or fourth rising edge
of ``cfg_clk`` after ``cfg_rst_n`` falls, and leaves it likewise after the
input rises. Each reset must be held for at least its minimum length, which
is 32 ``core_clk`` cycles for ``core_rst_n`` and 4 ``cfg_clk`` cycles plus 4
``core_clk`` cycles for ``cfg_rst_n``, with both clocks running (MONAL-FST Specification, section 11.3). Either reset may be
asserted and released at any time relative to the other and to either clock.
Outside a reset either clock may stop for any time, and a command or register
access under way waits for it.

Let E be the first rising edge at which the logic behind a port is in reset.
``cmt_ready``, ``cmd_ready``, ``chl_valid`` and ``qry_valid`` are low in the
cycle that ends at E and stay low while the reset lasts, so no transfer takes
place at E or during the reset. Transfers at earlier edges are taken and are
then cleared with the rest of the state. For the register port E is an edge
of ``cfg_clk``, and ``reg_ack`` is low in the cycle that ends at that edge and
while the reset lasts.

In the first cycle after the logic leaves reset, ``cmd_ready`` is high and a
command offered in that cycle is taken at its end. A register request raised
in the first ``cfg_clk`` cycle after ``cfg_rst_n`` is served. A command taken
right after a core reset may wait in execution until the tiles have left their
reset.

A core reset alone clears the transcript, discards the command in progress,
drops ``chl_valid`` and ``qry_valid``, and returns every register to its reset
value. A configuration reset alone resets only the register-port handshake,
and the registers keep their values.

9. Concurrent requests and errors
=================================

The outcomes below hold wherever requests meet on one register, port or
resource, and for every error case.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to ``GRIND_START`` during a grind
     - The register takes the value at once, and the running grind keeps its
       start. A grind reads ``GRIND_START`` at the first ``core_clk`` edge
       after its transfer. A write acknowledged before the transfer applies to
       it, and one whose ``reg_req`` rises after the transfer applies to the
       next grind. One in between may apply to either.
   * - Write of 1 to an ``ERROR`` bit in the cycle in which the sequencer
       sets it
     - The set wins and the bit stays 1. Other bits are cleared as written.
   * - Read of ``ERROR`` in the cycle in which a bit is set
     - The order is free. The read returns the bit before or after the set.
   * - Read of ``STATUS`` during a grind
     - Bits 0 and 1 read 1. Bits 2 and 3 hold the previous grind's outcome
       until this grind is decided, and its own after that.
   * - Read of ``GRIND_NONCE`` during a grind
     - The nonce of the previous successful grind, until the winning-nonce
       register is loaded. That can happen before ``STATUS[1]`` falls, so the
       new nonce is certain only after it has fallen with ``STATUS[2]`` set.
   * - Command offered while a challenge or query output is stalled
     - The command waits with ``cmd_ready`` low until the current command has
       sent its last output.
   * - Commitment offered while no ``OBSERVE_COMMITMENT`` runs, or while
       one is permuting
     - The commitment waits with ``cmt_ready`` low until an
       ``OBSERVE_COMMITMENT`` waits for it.
   * - Register access that meets a core reset
     - The access completes once, either before the reset with the value
       from before, or after the reset on the reset state. Which one is
       free.
   * - Register access that meets a configuration reset
     - A ``reg_ack`` can be seen only before E (section 8). A request still
       high after the reset is a new access and is carried out again.
   * - Both resets at once
     - Each domain resets as it would alone. The order in which they leave
       reset is free, and a request made while the core is still in reset
       waits for it.
   * - ``SAMPLE_QUERIES`` with k outside 1 to 30
     - ``ERROR[1]`` is set at the edge at which the command ends, and nothing
       is squeezed or sent.
   * - ``GRIND`` with ``GRIND_START`` at or above p
     - The grind ends at once as exhausted, and ``cmd_ready`` is high again
       within four ``core_clk`` cycles of the transfer. ``ERROR[2]`` and
       ``STATUS[3]`` are set and ``STATUS[2]`` is cleared at the edge at
       which ``STATUS[0]`` and ``STATUS[1]`` fall. No tile runs, and the
       transcript and ``GRIND_NONCE`` are unchanged.
   * - ``GRIND`` with no passing nonce below p
     - ``ERROR[2]`` and ``STATUS[3]`` are set and ``STATUS[2]`` is cleared
       when the grind is decided, after every nonce from the start up to
       p - 1 has been tested. The transcript and ``GRIND_NONCE`` are
       unchanged.
   * - Reserved opcode
     - ``ERROR[0]`` is set at the edge at which the command ends, and the
       command has no other effect.

10. Tile ports
==============

The tile ``fst_tile`` is a hardened partition, and its ports are listed below.
The budgets of its ports are given in the MONAL-FST Specification, section 16.

.. list-table::
   :header-rows: 1
   :widths: 38 7 8 10 37

   * - Port
     - Dir
     - Width
     - Side
     - Notes
   * - ``core_clk``
     - in
     - 1
     - south
     - Gated clock from the top's root gate.
   * - ``core_rst_n``
     - in
     - 1
     - south
     - Synchronous, active low.
   * - ``chain_in_job_valid``, ``chain_in_job_kind``, ``chain_in_job_data``
     - in
     - 1, 3, 32
     - west
     - Job field from the western neighbour.
   * - ``chain_in_result_valid``, ``chain_in_result_found``,
       ``chain_in_result_data``
     - in
     - 1, 1, 32
     - west
     - Result field from the western neighbour.
   * - ``chain_out_job_valid``, ``chain_out_job_kind``, ``chain_out_job_data``
     - out
     - 1, 3, 32
     - east
     - Each driven by a flip-flop.
   * - ``chain_out_result_valid``, ``chain_out_result_found``,
       ``chain_out_result_data``
     - out
     - 1, 1, 32
     - east
     - Each driven by a flip-flop.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - ``test_mode`` makes the bank clock gates transparent.
   * - ``scan_in``
     - in
     - 4
     - south
     - Four chains, stitched after synthesis.
   * - ``scan_out``
     - out
     - 4
     - south
     - Tied low in the RTL, driven once scan is inserted.

11. Tile chain protocol
=======================

11.1 Jobs
---------

A job word is present when ``chain_in_job_valid`` is high, and its kind and
data are meaningful only then. A tile forwards every job word one cycle later
on ``chain_out_job_*``, with the exceptions in the table. The kinds are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 15 24 33 22

   * - Kind
     - Name
     - Data
     - Tile action
     - Forwarded
   * - 1
     - ``STATE``
     - [30:0] word
     - Loads the next lane of the base state, lanes 0 to 15 in order.
     - Unchanged.
   * - 2
     - ``SETUP``
     - [2:0] nonce lane k, [7:3] difficulty d, [12:8] nonce step
     - Latches the three fields.
     - Unchanged.
   * - 3
     - ``START_GRIND``
     - [31:0] nonce of slot 0 of this tile
     - Starts grinding.
     - Data plus 1.
   * - 4
     - ``START_PERM``
     - Ignored
     - Computes one permutation of the base state.
     - Not forwarded.
   * - 5
     - ``STOP``
     - Ignored
     - Cancels all contexts at once and idles.
     - Unchanged, after the tile has stopped.
   * - 0, 6, 7
     - 
     - Ignored
     - None.
     - Unchanged.

The lane counter of ``STATE`` restarts after ``SETUP``, ``START_GRIND``,
``START_PERM``, ``STOP`` and reset. The top sends no job word other than
``STOP`` to a tile that is grinding or permuting.

11.2 Grinding
-------------

Slot m = 4b + c is context c of batch b, and its nonce is start + step x m,
where start is the ``START_GRIND`` data the tile received. A slot passes when
its nonce is below p and its tested word (MONAL-FST Specification, section
7.1) is below 2^(31-d). The schedule is static. The packet of slot m leaves at
a fixed offset from ``START_GRIND``, slots complete in increasing order of m,
and one batch of four slots completes every B cycles, with B at most 768
(MONAL-FST Specification, section 8).

The tile relies on lockstep with its neighbours. Because the upstream tile
started one cycle earlier and a hop is one cycle, the upstream packet of slot
m arrives on ``chain_in_result_*`` exactly in the cycle in which the tile's
own test of slot m completes.

11.3 Result merge
-----------------

In a cycle in which its own test of a slot completes, the tile drives
``chain_out_result_valid`` high in the next cycle with the fields below. In
every other cycle the result field is forwarded unchanged through one
register.

==================================================  =====  ==================
Case                                                found  data
==================================================  =====  ==================
Upstream packet valid and found                     1      upstream data
Otherwise, own test passes                          1      own nonce
Otherwise                                           0      own nonce
==================================================  =====  ==================

11.4 Permutation
----------------

``START_PERM`` is consumed by the tile that receives it and is not forwarded,
so when the top sends it into row A only tile 0 computes. The tile permutes
its base state in one live context. The 16
output words then leave on ``chain_out_result_*`` as 16 consecutive valid
packets, with found low and lanes 0 to 15 in order in ``data[30:0]``. Bit 31 is
zero.

11.5 Stop
---------

On ``STOP`` a tile cancels every context at once, sends no further packet of
its own, and becomes idle. It forwards ``STOP`` once it has stopped, so
``STOP`` leaves the tile behind every packet that the tile has sent or
forwarded. A packet from upstream that arrives with ``STOP`` is forwarded
unchanged. Whether a slot whose own test completes in the cycle in which
``STOP`` arrives still sends its packet is free, because the top discards
every packet until ``STOP`` returns.
