=======================
MONAL-FST Specification
=======================

1. Design
=========

MONAL-FST is the Fiat-Shamir transcript and proof-of-work grinding engine of one
proof pipeline of a STARK prover. It is hardened as one ASAP7 macro that runs on
a 941 ps core clock (1.0625 GHz) at the SS corner. The macro holds ``TILES``
copies of the hardened Poseidon2 tile ``fst_tile`` (16 planned) and the top
``monal_fst``, whose own logic lies in a strip between two rows of tiles. Every
store is small enough for flip-flops, so no SRAM macro is used.

The top executes a stream of 16-bit commands against a duplex sponge built on
Poseidon2. It takes commitments in from the Merkle engine and sends challenges
and query indices out to the query engine. Proof-of-work grinding is handed to
the tiles, which test nonces in parallel and report the lowest passing nonce.
Each tile computes four interleaved permutations per batch and sustains one
permutation per 192 cycles. Between grinding runs tile 0 computes the
transcript's own permutations. A register port on its own 250 MHz clock gives
configuration and status.

The ports, the command encoding and the register map are specified in the
MONAL-FST Interface Specification.

The RTL is frozen from commit ``a4d2d82``, the first full pass of both levels
through the back end. A later change to the RTL needs a reason from a report,
a review or a failing test, given with the change.

2. Units
========

2.1 Tile
--------

The tile contains the units below. The cell counts are planning estimates,
which the first synthesis replaces (section 17).

.. list-table::
   :header-rows: 1
   :widths: 18 62 12

   * - Unit
     - Function
     - Cells
   * - S-box
     - Computes x^3 as two pipelined modular multiplies (section 3).
     - 9,000
   * - External layer
     - Adds the full-round constants and applies M_E to the 16 lanes of a
       context.
     - 5,000
   * - Internal layer
     - Sums the 16 lanes and applies the diagonal of M_I.
     - 4,000
   * - Round-constant table
     - Holds the 148 constants of 31 bits as generated logic.
     - 1,500
   * - Context state
     - Holds four contexts of 16 words and the base state of the grinding
       job, with their read and write multiplexers.
     - 4,500
   * - Nonce and test
     - Counts the nonce of each slot and tests the leading zeros of the
       tested word.
     - 500
   * - Chain and control
     - Registers the chain outputs, decodes jobs, merges slot results and
       runs the static schedule counter.
     - 1,500

2.2 Top
-------

The top's own logic is in the units below. They are placed along the strip in
data-flow order from west to east.

.. list-table::
   :header-rows: 1
   :widths: 18 62 12

   * - Unit
     - Function
     - Cells
   * - Register port
     - Serves the four-phase request/acknowledge port on ``cfg_clk``, holds
       the registers and carries each access across to ``core_clk``.
     - 2,000
   * - Transcript sequencer
     - Decodes commands, holds the duplex state (16 words), the input buffer
       and the output buffer, and runs the transcript's permutations on
       tile 0.
     - 4,000
   * - Nonce dispatch
     - Sends grinding jobs into both rows, compares the slot packets at the
       row ends, holds the winning-nonce register and drives the tile clock
       enables.
     - 2,000
   * - Challenge packer
     - Packs four squeezed words into one degree-4 extension element and
       holds the challenge output register.
     - 1,000
   * - Query sampler
     - Rejects squeezed words at or above the threshold, takes the index and
       holds the query output register.
     - 1,000
   * - Clock and reset
     - Contains the reset synchronizers, one root clock gate per tile with
       its enable register, and the reset pipeline to the tiles.
     - 1,000
   * - Tile interface
     - Registers the row-end chain stages and returns tile 0's output words
       to the sequencer.
     - 1,000

3. Arithmetic
=============

All arithmetic is over the KoalaBear prime field, p = 2^31 - 2^24 + 1
(0x7F000001). A word is a canonical value below p, held in 31 bits, and every
result is reduced to canonical form. A multiply forms the 62-bit product and
folds the bits above bit 30 back with 2^31 = 2^24 - 1 (mod p) until the value
is below 2p, and one conditional subtract completes the reduction. A
commitment word at or above p is reduced on entry by subtracting p once, which
is enough because every 31-bit value is below 2p.

4. Poseidon2
============

4.1 Permutation
---------------

The permutation is Poseidon2 ("Poseidon2: A Faster Version of the Poseidon Hash
Function") of width 16 with the cube S-box, 8 full rounds and 20 partial
rounds. The state is x_0 to x_15. The steps below are applied in order.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Step
     - Rounds
     - Operation
   * - 1
     - Initial layer
     - x = M_E(x).
   * - 2
     - Full rounds r = 0 to 3
     - x_i = (x_i + RC_FULL[r][i])^3 for every lane, then x = M_E(x).
   * - 3
     - Partial rounds r = 0 to 19
     - x_0 = (x_0 + RC_PARTIAL[r])^3, then x = M_I(x).
   * - 4
     - Full rounds r = 4 to 7
     - As step 2.

4.2 Linear layers
-----------------

M4 acts on a column of four lanes (y = M4 x) with the matrix below.

::

   M4 = | 5 7 1 3 |
        | 4 6 1 1 |
        | 1 3 5 7 |
        | 1 1 4 6 |

M_E splits the 16 lanes into four groups of four consecutive lanes and applies
M4 to each group, giving y. It then adds the column sums
s_j = y_j + y_(4+j) + y_(8+j) + y_(12+j) (j = 0 to 3), so that lane 4g + j of
the output is y_(4g+j) + s_j.

M_I forms the sum S of all 16 lanes, and lane i of the output is d_i x_i + S.
The diagonal d is the usual KoalaBear width-16 diagonal given below. Each
entry is built from shifts and adds. A division by 2^k is computed as
(x + p ((-x) mod 2^k)) / 2^k, which is exact because p = 1 (mod 2^24), followed
by one conditional subtract.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 60

   * - Lane
     - d_i
     - d_i mod p
     - Computed as
   * - 0
     - -2
     - 0x7EFFFFFF
     - p - 2x
   * - 1
     - 1
     - 0x00000001
     - x
   * - 2
     - 2
     - 0x00000002
     - 2x
   * - 3
     - 1/2
     - 0x3F800001
     - x / 2
   * - 4
     - 3
     - 0x00000003
     - 2x + x
   * - 5
     - 4
     - 0x00000004
     - 4x
   * - 6
     - -1/2
     - 0x3F800000
     - p - x / 2
   * - 7
     - -3
     - 0x7EFFFFFE
     - p - (2x + x)
   * - 8
     - -4
     - 0x7EFFFFFD
     - p - 4x
   * - 9
     - 1/2^8
     - 0x7E810001
     - x / 2^8
   * - 10
     - 1/8
     - 0x6F200001
     - x / 8
   * - 11
     - 1/2^24
     - 0x7EFFFF82
     - x / 2^24
   * - 12
     - -1/2^8
     - 0x007F0000
     - p - x / 2^8
   * - 13
     - -1/8
     - 0x0FE00000
     - p - x / 8
   * - 14
     - -1/16
     - 0x07F00000
     - p - x / 16
   * - 15
     - -1/2^24
     - 0x0000007F
     - p - x / 2^24

4.3 Round constants
-------------------

The 148 round constants are generated with SHAKE256 as defined in FIPS 202,
"SHA-3 Standard: Permutation-Based Hash and Extendable-Output Functions",
Section 6.2. The input is the ASCII string
``MONAL-FST Poseidon2 KoalaBear t16 rf8 rp20`` without a terminator. The output
stream is read as consecutive 4-byte little-endian words, and the low 31 bits of
each word are kept. A value at or above p is rejected. The accepted values fill
RC_FULL[0][0] to RC_FULL[0][15], then RC_FULL[1] to RC_FULL[7] likewise, and
then RC_PARTIAL[0] to RC_PARTIAL[19]. The reference model writes them to
``rtl/fst_round_constants.sv`` (package ``fst_round_constants``).

The procedure reads 149 words and rejects one. The values below check an
implementation of it.

=================  ==============
Constant           Value
=================  ==============
RC_FULL[0][0]      0x312E3F5A
RC_FULL[7][15]     0x10E40A6E
RC_PARTIAL[0]      0x798FA7F8
RC_PARTIAL[19]     0x7660C986
=================  ==============

5. Transcript
=============

5.1 Duplex
----------

The transcript is a duplex sponge over the permutation. Its state is 16 words,
of which lanes 0 to 7 are the rate and lanes 8 to 15 the capacity. It also has
an input buffer and an output buffer of up to eight words each. After reset,
and after ``RESET_TRANSCRIPT``, the state is zero and both buffers are empty.
The three operations below define the transcript.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Operation
     - Rule
   * - observe(w)
     - The output buffer is cleared and w is appended to the input buffer. A
       duplex follows when the input buffer holds eight words.
   * - duplex
     - With k words pending, state lanes 0 to k-1 are overwritten by them
       and the input buffer is cleared. The state is permuted, and the output
       buffer is loaded with lanes 0 to 7.
   * - sample()
     - A duplex runs first if the input buffer is not empty or the output
       buffer is empty. The last word of the output buffer is then returned
       and removed, so the squeeze order is lane 7 first and lane 0 last.

The sequencer runs every transcript permutation on tile 0. It sends the 16
state words and ``START_PERM`` into row A. Tile 0 consumes ``START_PERM`` and
returns the 16 output words as packets, which the other tiles of row A forward
unchanged to the row end.

5.2 Commitments and challenges
------------------------------

A commitment is eight words, which are observed in order from word 0. A
challenge is four samples s_0 to s_3, taken in that order, and s_j is the
coefficient of X^j of one degree-4 extension element. The bit positions of
both are given in the MONAL-FST Interface Specification, section 6.

5.3 Query sampling
------------------

A query index is drawn for a domain of size 2^k, with k from 1 to 30. The
threshold is T = floor(p / 2^k) 2^k, the largest multiple of 2^k below p.
Samples are taken until one is below T, and the index is that sample mod 2^k.
Because p = 127 x 2^24 + 1, T is p - 1 for every k up to 24, and only the
word p - 1 is rejected. Above 24 the rejection is real, as the table shows.

====  ============  ================
k     T             Rejected share
====  ============  ================
1-24  0x7F000000    < 10^-9
25    0x7E000000    0.8%
26    0x7C000000    2.4%
27    0x78000000    5.5%
28    0x70000000    11.8%
29    0x60000000    24.4%
30    0x40000000    49.6%
====  ============  ================

Any other k would make the command loop forever at k = 31 and above, or sample
a domain of size one at k = 0. Such a command sets the query error, squeezes
nothing and ends.

6. Commands
===========

The sequencer executes one command at a time, in the order received, and
accepts the next command only when the current one has ended. The commands
and their effect on the transcript are listed below. A command that sends
output ends when its last output has been transferred.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Command
     - Action
   * - ``NOP``
     - None.
   * - ``OBSERVE_COMMITMENT`` (n)
     - Takes n commitments from the commitment port and observes the eight
       words of each.
   * - ``SAMPLE_CHALLENGE`` (n)
     - Sends n challenges, each made of four samples.
   * - ``GRIND`` (d)
     - Grinds at difficulty d from the nonce in ``GRIND_START`` (section 7).
   * - ``SAMPLE_QUERIES`` (k, n)
     - Sends n query indices for the domain size 2^k (section 5.3).
   * - ``RESET_TRANSCRIPT``
     - Clears the state and empties both buffers.
   * - Reserved opcodes
     - Set the illegal-command error and do nothing else.

The encoding and the outcome of every error are given in the MONAL-FST
Interface Specification, sections 5 and 9.

7. Grinding
===========

7.1 Job and test
----------------

A grind has a difficulty d (0 to 31) and a start nonce s, read from
``GRIND_START`` when the grind starts. With k words pending in the input
buffer (0 to 7), the job state J is the duplex state with lanes 0 to k-1
overwritten by the pending words. For a nonce n, the test state is J with
lane k replaced by n, and the tested word is lane 7 of the permuted test state.
The nonce passes when the tested word is below 2^(31-d), that is, when its top
d bits are zero. The grind finds the lowest passing nonce n with s <= n < p.

7.2 Nonce assignment
--------------------

Row A holds tiles 0 to ``TILES``/2-1 and row B the rest. The dispatch sends
the job into both rows at once. It consists of 16 ``STATE`` words (lanes 0 to
15 of J), one ``SETUP`` word (k, d and the step ``TILES``) and one
``START_GRIND`` word. The ``START_GRIND`` nonce is s for row A and
s + ``TILES``/2 for row B. Each tile adds one to that nonce as it forwards the
word, so no tile needs an identity pin. A tile runs four contexts per batch,
and slot m = 4b + c is context c of batch b. Slot m of tile t tests the nonce

   n = s + ``TILES`` x m + t.

Slot m of the whole array therefore covers ``TILES`` consecutive nonces, from
s + ``TILES`` x m upward, with row A holding the lower half. A nonce at or
above p never passes.

7.3 Slot packets and merge
--------------------------

A tile sends a slot packet (valid, found, 32-bit data) east on its result chain
in the cycle in which its own test of a slot completes. Because each tile
starts one cycle after its western neighbour and each hop is one cycle, the
packet for slot m from upstream arrives in exactly that cycle. The tile merges
its own outcome into that packet and keeps an upstream pass ahead of its own.
The merge rule is given in the MONAL-FST Interface Specification, section
11.3.

At the row ends both rows deliver the packets of slot m in the same cycle.
The first slot with a found packet decides the grind, and in that slot row A
wins over row B. The result is the lowest passing nonce, because slots
complete in increasing order of m, row A holds the lower nonces of a slot, and
within a row an upstream tile holds the lower nonces.

7.4 Stop and drain
------------------

Once the grind is decided, or the nonce space is exhausted, the dispatch sends
``STOP`` into both rows. A tile cancels all contexts at once and forwards
``STOP`` after it has stopped, so ``STOP`` leaves a row behind every packet of
that row. The dispatch discards packets until ``STOP`` has returned from both
row ends. Only then are the tile clocks gated and the next job started, so no
packet of an old job can be taken for the result of the next one.

7.5 Transcript update
---------------------

On success the winning nonce n is written to ``GRIND_NONCE``. The sequencer
then performs observe(n) and sample(). The sampled word is the tested word of
n, and it is consumed. The transcript thereby continues as though the
verifier had observed n and drawn its proof-of-work sample.

The nonce space is exhausted when the slot that contains p - 1 has returned
from both rows without a pass, or at once when s >= p, in which case no job is
sent. The grind then ends with the nonce-space-exhausted error and leaves the
transcript unchanged.

7.6 Winning-nonce latency
-------------------------

The winning nonce travels at most ``TILES``/2 - 1 hops to its row end. It then
passes the row-end stage and the compare into the winning-nonce register in
the dispatch, which is the top's output register for this report and which
``GRIND_NONCE`` reads. The latency is ``TILES``/2 + 2 cycles, which is 10 at
16 tiles against the limit of 24. The measured value is 10 cycles at tiles 0 and 8 and 3 cycles at tiles 7 and 15
(scripts/check_nonce_latency.sh).

8. Tile schedule
================

The schedule is static and independent of the data, so every tile completes a
given slot at the same offset from its ``START_GRIND``. One batch is four
permutations, one in each context, and the four contexts run the same round
together.

A full round streams 64 lanes (four contexts of 16) through the S-box in 64
cycles, and the external layer of each context completes before that context
starts its next round. A partial round issues lane 0 of each context in four
cycles and then waits for the loop latency L, from the round-constant add
through the S-box and the internal layer back to lane 0. The first partial
round must also wait for the last external layer of context 3, which ends L_E
cycles after its last lane was issued (L_E is the full-round latency from
S-box entry to write-back). A gap of L_E - 4 cycles therefore precedes it. The
initial linear layer and the nonce insertion are applied on the load path and
the zero test on the output path, overlapped with neighbouring rounds.

The batch length is

   B = 8 x 64 + (L_E - 4) + 20 x L cycles.

The budget is B <= 768 (one permutation per 192 cycles), which L and L_E of at
most 12 meet with B = 760. The first placement of the tile missed 941 ps by
about 100 ps with L = 10 and L_E = 11, so both were raised to the budget of 12
to register the context store's write data and the internal layer's carry-save
sum. A transcript permutation uses the same batch with one live context.

A grind reaches tile 0 a fixed time after its command. Counted from the edge of
the ``GRIND``'s transfer to the edge at which tile 0 takes ``START_GRIND``, the
command register and the start check take one cycle each, the clock lead two,
the ``STATE`` words 16 and ``SETUP`` one. ``START_GRIND`` then passes the
sequencer's job register, the dispatch's row register and the tile's job
register in three more. The values of the RTL are given below.

=================================================================  ===============================
Quantity                                                           Value
=================================================================  ===============================
L                                                                  12
L_E                                                                12
B                                                                  760
Cycles per permutation, B/4                                        190
Cycles from a ``GRIND``'s transfer to ``START_GRIND`` at tile 0    24
Cycles from ``START_GRIND`` to the slot 0 packet                   765
Cycles between the packets of one batch                            16
=================================================================  ===============================

9. Registers
============

Every register lives in the ``core_clk`` domain, in the register port unit.
An access crosses from ``cfg_clk`` by a level handshake with two-flop
synchronizers in each direction. The data registers of the crossing (address,
write data and read data) have no reset and load only on a request, so an
access under way when one domain resets completes with its value from before
the reset. The sequencer sets ``STATUS`` and the sticky ``ERROR`` bits and
reads ``GRIND_START`` for each grind, and ``GRIND_NONCE`` is the winning-nonce
register. The register map is given in the MONAL-FST Interface Specification,
section 7.

10. Clock gating
================

Each tile has one root clock gate, an instance of ``fst_clock_gate`` around the
kit's ``ICGx1_ASAP7_75t_L`` with ``test_mode`` as its test enable. The gate
lies in the strip under the tile's clock pin. Its enable register sits beside
it and is fed by a registered enable pipeline of depth D_E from the dispatch
(D_E = 1 + r for the tile at row position r, at most ``TILES``/2). A tile's clock is enabled at least two cycles before
the first job word reaches it, and it is disabled only after ``STOP`` has
passed it, counted with the real hop count. A transcript permutation enables
row A, because tiles 1 to ``TILES``/2-1 forward tile 0's output words.

While the synchronized core reset is asserted, and for two cycles after the
tiles receive its release, every root gate is forced open. The tiles thus see
clock edges with their synchronous reset asserted.

Inside the tile, every register bank with a load enable (for example the 16
words of one context) has its own clock gate, with ``test_mode`` as its test
enable. Between grinding calls all root gates are closed, which holds idle
power to its limit (section 15).

11. Reset
=========

11.1 Structure
--------------

``core_rst_n`` and ``cfg_rst_n`` are active-low asynchronous inputs. Each
passes through a two-flop synchronizer in its own domain, on assertion as well
as on release, and all logic uses the synchronized reset synchronously because
the scan flop ``SDFHx1`` has no asynchronous reset. ``cmt_ready``,
``cmd_ready``, ``chl_valid`` and ``qry_valid`` are registered and are forced
low by the synchronized core reset in the cycle in which the logic sees it, so
no raw asynchronous path reaches an output. The synchronized core reset
reaches the tiles through a register pipeline of the same depth D_R to every
tile (D_R = 3). In ``test_mode`` both synchronizers are
bypassed.

The west and east ports are 757 um apart, and a single forcing register
between them missed the output budget at ``cmt_ready`` and ``cmd_ready`` by
21.4 ps (run top-10). The synchronized core reset is therefore registered
once more in three copies, listed below, which change in the same cycle. A
synchronizer's first stage may feed only its second, so the copies load from
the second stage, and the core reset reaches the logic one cycle later than
the synchronizer alone would give. The forcing takes no part of the
``test_mode`` bypass, so no path from a reset port reaches an output port in
either mode.

========================  ===============================================
Register                  Drives
========================  ===============================================
``core_reset_q``          The synchronized core reset of the logic
``port_enable_west_q``    The forcing of ``cmt_ready`` and ``cmd_ready``
``port_enable_east_q``    The forcing of ``chl_valid`` and ``qry_valid``
========================  ===============================================

11.2 Effect of each reset
-------------------------

Each reset acts on its own domain as described below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The transcript is cleared and the command in progress is discarded.
       ``chl_valid`` and ``qry_valid`` fall, the tiles are reset and every
       register returns to its reset value. A register access that meets the reset completes
       once, either before it with the value from before, or after it on the
       reset state.
   * - ``cfg_rst_n``
     - Only the register-port handshake is reset, and the registers keep
       their values. A request still high after the reset is a new access.

11.3 Minimum lengths
--------------------

``core_rst_n`` must be held low for at least 32 ``core_clk`` cycles. The
assertion passes through the stages below before every tile has been reset
with its clock open. Their sum is more than the overlap of the forced-open
window and the tile reset strictly needs, and it holds for either order of the
two pipelines. The core side of the register crossing is cleared in the first
reset cycle and adds nothing.

=====================================  ======================
Stage                                  Cycles
=====================================  ======================
Capture of the asynchronous edge       1
Synchronizer                           2
Reset copy register                    1
Reset pipeline to the tiles, D_R       3
Enable pipeline to the gates, D_E      at most 8
Forced-open cycles after release       2
Total, at most 32                      17
=====================================  ======================

``cfg_rst_n`` must be held low for at least 4 ``cfg_clk`` cycles plus 4
``core_clk`` cycles, with both clocks running. The reset clears only the
``cfg_clk`` half of the register crossing. The core half, which is the request
synchronizer, the core acknowledge and the acknowledge's return synchronizer,
clears only on ``core_clk`` edges once the synchronized request has been seen
to fall. The stages are listed below.

=========================================  ==================================================
Stage                                      Edges
=========================================  ==================================================
Capture of the asynchronous edge           1st or 2nd ``cfg_clk`` edge after the fall
Synchronizer's second stage                2nd or 3rd ``cfg_clk`` edge after the fall
Handshake registers cleared                3rd or 4th ``cfg_clk`` edge after the fall, with
                                           ``reg_ack`` low in the cycle that ends there
Request synchronizer in the core           Up to 3 ``core_clk`` edges after that
Core acknowledge cleared                   1 ``core_clk`` edge more
Return synchronizer of the acknowledge     While the ``cfg_clk`` logic leaves reset, before
                                           it can start the first new access
=========================================  ==================================================

The tile's own reset must be low at one rising edge of its clock at least.
Every tile register with a reset takes it synchronously from the tile's pin
and is clocked ahead of the bank clock gates, so that one edge resets all of
them. A register without a reset holds data that a reset register qualifies,
or writes a context once more in the cycle after the reset, and every job
overwrites that context before reading it. The tile testbench therefore
applies resets of a single cycle, among them one during a permutation's
output and one just before a slot completes.

12. Scan
========

The design is full scan with the kit's scan flop ``SDFHx1``. Each tile has four
chains, from ``scan_in[j]`` to ``scan_out[j]``, which the flow stitches after
synthesis. The top has ten chains, assembled as follows.

======  =====================================================================
Chain   Contents
======  =====================================================================
0-3     Chain j of every row A tile, from tile 0 to tile ``TILES``/2-1
4-7     Chain j-4 of every row B tile, from tile ``TILES``/2 to ``TILES``-1
8-9     The top's own flip-flops
======  =====================================================================

The flow stitches the top's own chains as well. In the ``shift`` mode both
clocks run at 250 MHz, ``test_mode`` is high and ``scan_en`` selects shift or
capture. ``test_mode`` makes every clock gate transparent and bypasses the
reset synchronizers, so both resets come straight from their ports. The chain
lengths below were traced by the scan shift simulation in the netlists of runs
tile-05 and top-04.

======  ===========  ==========================================
Chain   Flip-flops   Polarity at ``scan_out``
======  ===========  ==========================================
Tile    2,143        Inverted (``SDFHx1`` has only QN)
0-7     17,144       As shifted in (eight inverting tile chains)
8       90           As shifted in
9       1,636        As shifted in
======  ===========  ==========================================

The next base-layer build stitches the spare flip-flops of section 13.5 into
the chains, each into the nearest chain of its clock. A tile chain
takes the flip-flops of the groups that lie in its share of the columns, and
the top's flip-flops, all on ``core_clk``, join chain 9. The spare flip-flop
trial placed the tile from synthesis and the top on release 1.0's tile views,
and the scan shift simulation traced and shifted both placed netlists with
every chain passing. The lengths it gave are listed below. The top's chains 0
to 7 ran through release 1.0's tiles, so their lengths with the trial's tile
follow from its chains (eight tiles each) and were not traced.

======  ===========  ======  ====================================
Chain   Flip-flops   Spares  Polarity at ``scan_out``
======  ===========  ======  ====================================
Tile 0  2,148        6       As shifted in (even length)
Tile 1  2,148        0       As shifted in
Tile 2  2,148        6       As shifted in
Tile 3  2,146        6       As shifted in
0, 2    17,184       48      As shifted in (from the tile chains)
1       17,184       0       As shifted in (from the tile chains)
3       17,168       48      As shifted in (from the tile chains)
4-7     As 0 to 3    As 0-3  As shifted in (from the tile chains)
8       90           0       As shifted in
9       1,738        84      As shifted in
======  ===========  ======  ====================================

The polarity of a tile chain follows the parity of its length, since every
``SDFHx1`` inverts. A build whose tile chains come out odd inverts them as
release 1.0 does, and the chains at the top stay as shifted in.

The flow builds each level's scan enable tree once the chains are stitched.
The ``SE`` pins are grouped by place, 24 to a leaf buffer, and the leaf
buffers are grouped again into branches, 12 to a branch in the tile and 4
along the top's strip, so that each level of the top's tree halves the
longest wire from its west port. A root buffer beside the ``scan_en`` port
drives the highest branches. Electrical repair later buffers only the nets
of this tree that exceed the slew limit.

13. Floorplan
=============

13.1 Tile
---------

The tile is a 1:2 rectangle (width to height) at 60% starting utilization,
routed on M1 to M5. From the cell area A_c, its width and height are

   W = sqrt(A_c / (0.6 x 2)),  H = 2 W.

The plan's estimate of about 3,900 um^2 of cells gives 6,500 um^2 and about
57 x 114 um. In releases 1.0 and 1.1 the synthesized tile with its scan
flip-flops has A_c = 9,065 um^2 (run tile-04), which gives a core of 15,117
um^2 and a die of 88.56 x 177.12 um. Base-layer revision 1 maps the tile for
area (section 17) to A_c = 7,585 um^2, which gives a die of 81.216 x 162.540
um (run tile-12).

The 70 chain pins of each side use M4 in the third of the west and east edges
nearest the strip, so row-end routes stay short. The east pins lie at exactly
the offsets, layers and order of the west pins, so neighbours in a row abut
straight across. ``core_clk``, ``core_rst_n`` and the scan pins are on the
south edge, which faces the strip. The datapath is placed from the chain pins
upward in the order state, S-box, linear layers.

13.2 Top
--------

The top is two rows of ``TILES``/2 tiles with the strip between them. Row A
(north) holds tiles 0 to ``TILES``/2-1 in R0 and row B (south) holds the rest
in MX,
so both rows face the strip with their south edge and the chain runs west to
east in both. Adjacent tiles are separated by a plain channel of 4 um, which
the chain wires cross straight. The plain channels between the row ends and
the die edges are W_end wide, at most 12 um. The top routes on M1 to M7, and
its M6 and M7 routing also runs over the tiles. The die size follows from

   W_die = (``TILES``/2) W + (``TILES``/2 - 1) x 4 um + 2 W_end,
   H_die = 2 H + H_strip.

At 16 tiles a row is 8 x 57 + 7 x 4 = 484 um long. The plan takes the strip
as 12 um (44 rows), which holds about 3,500 um^2 of cells at 60%. The die is
then about 500 x 240 um. With the synthesized tile of 88.56 x 177.12 um, a
row is 8 x 88.56 + 7 x 4.03 = 736.7 um long, and 10.08 um end channels give a
die of 756.9 x 364.2 um (run top-04). The top's own cells take 1,165 um^2 after
synthesis and 1,311 um^2 after placement. A strip sized for them at 60% would
be 12 rows, where global placement diverged (run top-01).

The strip's west end takes the port buffers of some 340 west pins, their hold
delay and the wires to the chain inputs of tiles 0 and 8, whose pins face the
west end channel. With these in the strip's first 25 um, global routing after
the clock tree overflowed on 1,988 edges there (run top-05). The strip rows
therefore start 30 um from the west edge, so that this keep-out and the end
channel carry the wires, and the port wires reach their buffers over the
tiles on M6. The port buffers are inserted before global placement, which
spreads them along the strip with their registers, and each input buffer is
the kit's hold buffer ``HB4xp67``, which gives the input's hold delay in the
same cell. One empty row height separates the strip from each row of tiles,
because the power grid places no via on a rail that lies on a tile's edge,
and in run top-07 both VSS edge rails of the strip were fed only from their
east ends (232 mV of drop). The strip is 30 rows (8.10 um), and the die is
756.9 x 367.5 um (run top-08). The variants that led to this floorplan are
compared in run top-06. The strip is a routing channel for the top-level
wiring along the 757 um die as much as a cell area, so its height is set by
congestion and timing. Its starting utilization is recorded (22% in run
top-08) and is not a target, since the requirements fix the starting
utilization of the tile alone.

Base-layer revision 1 keeps the channels, ends and edge margins. With the
tile of 81.216 x 162.540 um a row is 8 x 81.216 + 7 x 4.032 = 677.9 um long,
and the strip grows to 32 rows (8.64 um) because its width falls. The die is
698.112 x 338.850 um, 236,555 um^2, against 278,125 um^2 in release 1.0
(floorplan of run top-15 on run tile-12's tile). The die target of release 2.0 is 250,300 um^2, a
tenth below release 1.0's.

13.3 Pins
---------

The input interfaces, the register port, the clocks, the resets and the scan
inputs are on the west edge, and the output interfaces and the scan outputs on
the east edge. The counts are given below.

=====  ============================================================  =====
Edge   Ports                                                         Pins
=====  ============================================================  =====
West   ``cmt_``, ``cmd_``, ``reg_``, clocks, resets, scan inputs     367
East   ``chl_``, ``qry_``, ``scan_out``                              170
=====  ============================================================  =====

Pins are placed two tracks apart on M6 (0.128 um), which gives about 8 slots
per micrometre of edge. The strip alone is too short for the west edge, so the
west pins are spread over 60 um of edge centred on the strip, which gives about
470 slots. M4 is left out, because over the tiles it belongs to them and a
pin there must turn into the end channel. The port wires run over the row's
end tile on M6 and drop into the strip beside their buffers. The east pins are
placed the same way.

13.4 Spare cells
----------------

Both levels carry spare gates for metal-only changes. They stand in groups of
cells abutted in one row. A group holds two each of ``INVx2``, ``BUFx2``,
``NAND2x1`` and ``NOR2x1`` (LVT), a ``TIEHIx1`` that holds the NAND2 inputs high
and a ``TIELOx1`` that holds every other gate input low. From the next
base-layer build each group ends in the spare flip-flops of section 13.5. The
gate outputs are left open. The kit has no 2:1 multiplexer cell. The groups
are placed on a regular grid over the rows before global placement and are
fixed, so the placer works around them. Every spare gate and tie net is
dont_touch, so repair never sizes or removes one, and a change must clear that
mark on the cells it uses. The names begin with ``spare_``. The grids of
base-layer revision 1 are given below, with their counts and areas,
flip-flops included (placements of runs tile-12 and top-15).

=====  ===========================================  ======  =====  ==========  ====  =========
Level  Grid                                         Groups  Gates  Flip-flops  Ties  Area
=====  ===========================================  ======  =====  ==========  ====  =========
Tile   3 x 5 at 26.2 x 31.9 um                      15      120    15          30    16.0 um^2
Top    13 x 2 along the strip, 51.1 um apart        26      208    52          52    37.2 um^2
Top    3 x 4 from x = 80 to 116 um, 12 um apart     12      96     24          24    17.1 um^2
=====  ===========================================  ======  =====  ==========  ====  =========

On the tile no point of the core is more than about 16 um in x or y from a
group, and the spares take 0.21% of its 7,665 um^2 of placed cells. The
top's main grid has two lines, on rows 8 and 24 of the strip's 32, a quarter
of its height from each edge, and the cluster's lines are on rows 4, 12, 20
and 28. The spares take 4.0% of the top's 1,362 um^2 of placed cells. The
spares are counted apart from the function's cells. The placed tile has
69,988 cells, of which 180 are spares, and the placed top 9,675 cells, of
which 456 are spares.

Release 1.1's metal-only change built ``CONFIG`` bits 8 to 10 at the register
port's read multiplexer, which feeds ``cross_rdata_q``, from groups 1, 16 and 17
of the main grid, and its nets crossed the groups between them. The top
therefore has a cluster of twelve further groups over the read multiplexer and
its decode, numbered after the main grid (26 to 37 in revision 1), so that a
change to the main grid alone renumbers no cluster group. The cluster's four
lines are clear of the main grid's lines. The strip's middle row (row 16)
holds the clock trunk, and the flow stops if a line of spares falls on it.
The cluster's x range is set in the flow from the placement. In a trial on
release 1.x's outline the 32 registers of ``cross_rdata_q`` lay between
x = 107 and 123 um, and each then had a median of 103 spare gates within
20 um (Manhattan), against 16 from the main grid alone. On the revision 1
die they lie between x = 91 and 107 um (run top-15), and the range was
moved to 80 to 116 um. A change to the register port's placement must be
followed by the cluster's range.

13.5 Spare flip-flops
---------------------

Releases 1.0 and 1.1 have no spare flip-flop, so no metal-only change on
their layouts can add state. Base-layer revision 1 adds flip-flops to the
spare groups of section 13.4, as the kit's scan flop ``SDFHx1`` (LVT) that
every register uses. Each tile group holds one and each top group two, which
gives the counts below at 0.3645 um^2 a flip-flop.

=====  ======  ==========  =========  ====================  ============
Level  Groups  Flip-flops  Area       Share of cells        Group width
=====  ======  ==========  =========  ====================  ============
Tile   15      15          5.5 um^2   0.07% of 7,585 um^2   3.94 um
Top    38      76          27.7 um^2  2.3% of 1,213 um^2    5.29 um
=====  ======  ==========  =========  ====================  ============

One flip-flop a group keeps every point of the tile's core within about 16 um
of one, as for the gates. The top's groups stand 51.1 um apart along the
strip, and a register that a change adds there (a synchronizer of two stages,
or a two-bit count) can need two flip-flops side by side, so each top group
holds two. A group without flip-flops is 2.59 um wide. The clock pin of each
flip-flop adds 0.46 fF (LVT, SS) to the tree, which is 8.3 fF in a tile, 0.2%
of the load of its 8,572 registers, and 38.6 fF at the top, 4.8% of the load
of its 1,744 registers, before the wire of the leaves that reach them.

Every spare flip-flop is a scan flip-flop like any other, on ``core_clk``
and on a chain. D is on the group's low tie net. SI and SE are on the chain,
and QN drives the next flip-flop's SI or the chain's ``scan_out``. The flow
joins the clock pin to ``core_clk`` when it places the groups, before global
placement, and the chain stitch takes each flip-flop in by its location, so
the chain lengths of section 12 count them. A later metal-only change moves
only D, from the tie net to its logic, so it restitches no chain and leaves
the tree as built. The tie nets are dont_touch as in section 13.4, but the
flip-flop is not, because the tree builder stops on a dont_touch sink
(ODB-0370). Repair cannot change its master, since the flow holds every
``SDF`` cell as dont_use.

The tree builder takes each flip-flop as a sink of the tree it was joined to
(a band root of the tile's free registers, or the register root of the
nearest top column), so none sits behind a bank clock gate. It forms leaf
clusters by count and diameter and does not seek the nearest leaf. How it
treated the flip-flops in the trial's clock tree stage is given below, with
arrivals at SS on the stage's wire estimate.

=====  ==========  ===============  ================  =================  ==================
Level  Flip-flops  On nearest leaf  To own leaf       Arrival            Registers' arrival
=====  ==========  ===============  ================  =================  ==================
Tile   18          11               2.0 to 49.0 um    150.9 to 214.9 ps  162.0 to 218.0 ps
Top    84          56               0.6 to 43.6 um    475.3 to 485.8 ps  478.7 ps median,
                                                                         483.9 ps latest
=====  ==========  ===============  ================  =================  ==================

The tile's free registers are sparse, so two of its flip-flops hung 45 and
49 um from their leaf, and ``spare_7_flop_0`` hung on a first-level buffer
and came 11 ps before the earliest register. At the top the flip-flops off the
nearest leaf were on a leaf at most 11 um further off, and groups 6 and 21 lie
42 um from any leaf, because no top register is placed near them. The tree
can reach every flip-flop, which is what a change needs.

Every spare flip-flop is on ``core_clk``, and a change that needs a
``cfg_clk`` register must move a clock pin to a ``cfg_clk`` leaf, which is
found only near the register port.

The checks see a spare flip-flop as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Spare flip-flop
   * - Constraints
     - A clocked register whose D is constant, so D ends no path. Its QN
       starts a shift path to the next SI, timed in the shift mode as for
       every scan flip-flop. The constraint check of both levels' trial
       placement passed with the flip-flops in place.
   * - Equivalence and RTL
     - A register that the RTL lacks, which drives only an SI. It is covered
       by the ``[[inserted]]`` entry at stage ``layout``, as the scan flops
       are, which holds ``scan_en`` at 0, with the reason extended to the
       spares.
   * - Scan
     - A scan flip-flop on its chain, traced and shifted by the scan shift
       simulation.
   * - Power
     - Its clock pin load and internal clock power whenever its clock runs,
       and its shift toggles in the shift mode.
   * - Frozen, in a later change
     - Already a sink of the tree and a member of its chain, so a change that
       moves D leaves ``clock_tree`` and the chains unchanged.

Before the build a trial placement of both levels must pass the constraint,
equivalence and RTL checks with the flip-flops in place, and the equivalence
check must fail once when one flip-flop's QN is joined to a live net.

14. Clock tree
==============

``core_clk`` enters on the west edge at the strip. ``cfg_clk`` drives only the
register port and its side of the crossings, through a tree of its own.

14.1 Tile
---------

The tile's tree starts at its clock pin in the middle of the south edge.
The pin drives two ``BUFx16f`` taps on a spine straight above it, at 25 um
and 70 um. Each of the 11 clock gates, sized from the RTL's ``ICGx1`` to
``ICGx4``, hangs on the tap of the band that holds the centre of its
registers, and the value gate, whose registers spread over the whole lower
half, on the south tap. The free registers are split into three bands by
height, and each band has a root of its own on a tap. The tree builder then
grows a tree under every gate and root with SLVT buffers (``BUFx4``,
``BUFx8`` and ``BUFx12f``) in clusters of at most 30 sinks and 40 um,
estimated on M5 wires, and the tree is routed on M4 and M5. Every gate and
band root is thus one buffer from the pin. The earlier tree sent the clock
to a root in the middle of the tile and delayed the free registers by about
40 ps to meet the gated ones, which put them latest (250 ps, run tile-08).
The spine gives 214.6 ps late with 56.0 ps of skew at SS (run tile-09).

14.2 Top
--------

The top's core clock is built by its own script rather than the tree
builder, which over the 757 um strip gave 400 ps of port wire and chains of
single buffers. A repeater stands beside the west port, and a line of five
``BUFx12f`` repeaters, 112 um apart, runs along the strip's middle row to
the east column. Every column taps the line where it passes, and its two
root gates (``ICGx5p33DC``, under the tiles' clock pins) are delayed by a
chain of buffers to the arrival of the east column, so the line carries no
stage that only equalizes. Each column also has a register root for the
top's registers nearest to it, behind its own delay chain, and the tree
builder grows a tree under each. Every register root is balanced to one
common target, the tiles' mean arrival at their registers, which is the
clock pins' arrival plus the tile's mean insertion from its view's clock
tree path arcs. Registers of different columns then meet within a few
picoseconds, against 55 ps apart in run top-10.

The trunk nets carry double spacing on M4 to M7 at the default width. The
kit's extraction gives a wider wire the resistance of a single one, so the
triple width of runs top-09 and top-10 only added capacitance. The router
has no layer range for one net, so its clock range starts at M6, which holds
the trunk, the delay chains and the upper levels of the register trees on
M6 and M7. The routed trunk is read by the floorplan check, which fails on a
piece below M6 that is not a via stack at one of the net's pins: a group of
lower pieces that touches the pin and stays within 1.5 um of it. The router
still leaves short jogs between M6 wires (pending row top_trunk_layers).

14.3 Budget
-----------

The insertion delay is at most 350 ps inside a tile (skew 80 ps) and at most
595 ps from the port to any register of the flat design (skew 100 ps). The
tile came out at 66,000 cells rather than 26,000, so the die is 757 um wide
and the trunk from the west port to the far column is about 700 um. The
closure budget, at SS without derates, is given below with the figures of
the runs that have the current trees.

=============================================  ==========  ====================
Part                                           Budget      Measured
=============================================  ==========  ====================
Port to tile clock pin (trunk, gate)           350 ps      297.5 to 300.6 ps
Tile clock pin to register                     215 ps      214.6 ps (derated)
Flat, port to the latest register              570 ps      513.1 ps
Flat skew over every core register             100 ps      78.0 ps
=============================================  ==========  ====================

The tile pins are the clock stage's estimate of run top-11, the tile's
figure is run tile-09's own check, and the flat figures are run top-11's
flat check, which used the tile of run tile-08 (about 250 ps inside).

15. Power
=========

The supply grid is built per level as listed below.

=====  ========================================================  ==========
Level  Grid                                                      IR budget
=====  ========================================================  ==========
Tile   M1 and M2 rails, M5 straps, which are its supply pins     1.5%
Top    M6 and M7 straps over the die, joined to the tiles'       1.5%
       M5 straps from M6, supply pins on M7
=====  ========================================================  ==========

The drops of the two levels add, so the 3% per rail is shared equally between
them. Flip-flops use LVT and clock buffers SLVT. SLVT is otherwise used only
on paths that need it and is held to at most 32% of cells, and RVT may
recover leakage on paths with slack. The root gates close every tile clock between grinding
calls, which holds idle power to at most 15% of sustained grinding power. The
check needs the routed top and has not run yet.

16. Tile port budgets
=====================

A chain hop is one cycle. The launching tile's output path, the channel wire,
the receiving tile's input path and its setup time must fit in 941 ps less the
28 ps uncertainty and the clock skew between adjacent tiles. The hold check of
the same path must also cover that skew. Budgets count from the mean clock
arrival at the tile's port registers. ``test_mode`` is constant in each mode
and has no budget.

Setup shares 941 - 28 - 80 = 833 ps between the launching tile's clock-to-output
path (180 ps), the channel wire (15 ps) and the receiving tile (638 ps), where
80 ps is the largest skew between adjacent tiles. An input therefore arrives
180 + 15 + 80 = 275 ps after the receiving tile's clock, and an output must
leave 80 + 15 + 638 = 733 ps before the next edge at the launching tile. Hold
needs 80 + 8 = 88 ps beyond the flip-flop's hold time, shared as 40 ps in the
launching tile and 48 ps in the receiving one. The south ports come from the
strip over up to 60 um of buffered wire, budgeted at 90 ps in place of the
channel's 15, so their inputs arrive at 350 ps. In the shift mode ``scan_en``
is a tester input instead. The tester changes it 1.0 to 2.0 ns after the test
clock's mean arrival at the top, the strip adds up to 0.8 ns and the tile's
clock arrives from 0.2 ns before to 0.5 ns after that mean, so ``scan_en``
reaches the tile 0.5 to 3.0 ns after its own clock and leaves 972 ps of the
4 ns period for the tile's scan enable tree. The values are given below.

=====================================  ===============================  ===============================
Ports                                  Maximum delay outside the tile   Minimum delay outside the tile
=====================================  ===============================  ===============================
``chain_in_*`` (input)                 275 ps                           -40 ps
``chain_out_*`` (output)               733 ps                           -32 ps
``core_rst_n`` (input)                 350 ps                           -40 ps
``scan_en`` (input), functional        350 ps                           -40 ps
``scan_en`` (input), shift             3.0 ns                           0.5 ns
``scan_in`` (input)                    350 ps                           -40 ps
``scan_out`` (output)                  733 ps                           -32 ps
=====================================  ===============================  ===============================

17. Sizing
==========

``TILES`` is a parameter of ``monal_fst``. It is even, from 12 to 16, and 16 is
planned. The array tests ``TILES`` nonces per 192 cycles, so it tests a nonce
every 12 cycles at 16 tiles and every 16 cycles at 12 tiles. The
winning-nonce latency is ``TILES``/2 + 2 cycles, and the die width scales with
``TILES``/2. The count is set once after the first synthesis, from the counts
below.

=====================  ==============  ================================
Level                  Planned cells   Synthesized cells
=====================  ==============  ================================
Tile, each             26,000          66,234 (run tile-04)
Top, own logic         12,000          9,221 (run top-02)
Macro, 16 tiles        428,000         1,068,965
=====================  ==============  ================================

The tile maps to about 2.5 times the planned cells. It holds 8,572 flip-flops
against the roughly 2,500 that the plan's context state implies, because every
datapath stage of the S-box, the layers and the output path is registered for
941 ps, and the mapping for delay that meets 941 ps after placement adds about
30% more cells than a mapping for area. At 16 tiles the macro is therefore
about 1.07 million cells against the planned 430,000. ``TILES`` stays at 16,
because a batch takes 760 cycles: 12 tiles would test a nonce every 15.8
cycles and 14 tiles every 13.6, both beyond the 12-cycle target, while 16
tiles test one every 11.875 cycles. The miss against the cell estimate is
reported as it stands, and nothing was added or removed to approach it.

Base-layer revision 1 recovers the tile's area at the same clock. Its
synthesis maps with the kit's weakest drives (the xp cells, which the flow's
repair leaves out) and builds every carry tree as Han-Carlson, which has
about half the cells of Kogge-Stone for one more level. Clock gates replace
the hold multiplexers of the external layer's word buffers and stored
groups, and the shared read select of the context store is registered once
for each group of four lanes, because it drives 528 gates a bit. A gate for
each job word was tried as well (run tile-11) and taken back, because its
16 small trees crowded the global route. The table below compares the two
tiles after synthesis (run tile-12).

=====================================  ===============  ===============
Tile after synthesis                   Releases 1.x     Revision 1
=====================================  ===============  ===============
Cells                                  65,958           69,202
Cell area, scan flops counted          9,065 um^2       7,585 um^2
Flip-flops                             8,572            8,572
Clock gates                            11               17
Flip-flops behind a hold multiplexer   1,213            435
=====================================  ===============  ===============

18. Targets
===========

The targets below hold at the SS corner (0.63 V, 100 C), with hold checked at
FF as well.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Limit
   * - Core clock
     - 1.0625 GHz (941 ps)
   * - Configuration clock
     - 250 MHz, asynchronous to the core clock
   * - Uncertainty
     - Setup 28 ps (core) and 100 ps (configuration), hold 8 ps
   * - Commitment and command inputs
     - 424 ps
   * - Challenge and query outputs
     - 376 ps
   * - Register port
     - 2.0 ns on ``cfg_clk``
   * - Modes
     - Functional, and scan shift at 250 MHz, with full scan and clock gating
   * - Tile shape and routing
     - Rectangle of 1:2 width to height, 60% starting utilization, M1 to M5
   * - Tile chain pins
     - West in and east out at identical offsets, layers and order
   * - Tile clock
     - Insertion at most 350 ps, skew within 80 ps
   * - Top shape and routing
     - Two equal tile rows with the top's logic in a strip between them,
       plain channels at most 12 um, M1 to M7
   * - Top pin sides
     - Inputs and register port west, outputs east
   * - Top clock
     - Insertion at most 595 ps, skew within 100 ps
   * - SLVT share
     - At most 32% of cells, LVT unrestricted
   * - Static IR drop
     - At most 3% per rail
   * - Idle power
     - At most 15% of sustained grinding power (standard cells)
   * - Winning-nonce report
     - At most 24 cycles from the deciding tile test to the top's output
       register
   * - Hierarchical timing
     - Top timing on the tile's Liberty within 10 ps of flat timing on every
       tile-port path
   * - Throughput
     - One permutation per 192 cycles per tile, a nonce every 12 cycles at 16
       tiles

19. Mutant survivors
====================

Sign-off's mutant check draws 30 mutants at each level. The survivors below
change no behaviour at the ports, for the reason given, so no test at the
ports can kill them. They stay listed as survivors and are not removed from
the draw. One further top survivor, an inverted bit of tile 11's tested-word
sum, moved the tested word by 16 and is killed by the four grinds with a word
next to the difficulty limit at the end of the top testbench's ``grind`` run.

Tile 2's gate enable stuck at 1 (``monal_fst.sv:330``) also shows nothing at
the ports, because tiles 2 to 7 only capture the same idle data again, but it
leaves them clocked between grinding calls against section 10. It is killed
by the tile-clock watch of the top testbench, which fails on any rising edge
out of a root or bank clock gate once the sequencer has been idle for 16
cycles. That allows for the enable pipeline of at most ``TILES``/2 cycles
after a command and for the forced-open window, which ends at most 16 cycles
after a core reset's release (section 11.3). The watch reaches inside the
design, which sign-off's main bench must not, so sign-off builds it only in
an extra bench of the ``regs`` and ``grind_drain`` runs. That bench counts
for the mutant check but not at a release, where the mutant remains a
survivor.

The table lists the survivors of release 1.x, with line numbers of the
present RTL. A draw on the RTL of run tile-11 left at the tile the same
three survivors (28 of 30 and 19 of 20), and at the top five of the seven
below (28 of 30 and 15 of 20). The external layer's first-word survivor
could not recur there, because a clock gate now loads that register.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Level
     - Mutant
     - Reason it is invisible at the ports
   * - Tile
     - ``fst_csa_tree.sv:65``, bit 5 of the less-double sum in the external
       layer's second reduction
     - The folded value is at most 3,204,448,192, below 2p, so the
       less-double result always has its borrow bit set and is never
       selected.
   * - Tile
     - ``fst_tile_control.sv:268``, bit 4 of the next constant index outside
       a batch
     - The index reaches the datapath only through the load path and the
       constant add, which are used only in a batch. In setup and output
       the constant is not read.
   * - Tile
     - ``fst_internal_layer.sv:260``, reset removed from the lane valid
     - Only a one-cycle reset during a sum leaves one extra write of a
       working context while the tile is idle. Every job reloads the
       contexts it reads before reading them.
   * - Top
     - ``fst_modsquare.sv:33``, bit 1 of the first packed row stuck at 0
     - That bit is the constant 0 of the first partial product, and the row
       merged into it is shifted by 36.
   * - Top
     - ``fst_external_layer.sv:58``, tile 15's first word loaded every cycle
     - Lane 1 of a group is always issued in the cycle after lane 0, so the
       register already holds lane 0's cube when it is read.
   * - Top
     - ``fst_nonce_test.sv:204``, tile 10's permutation flag stuck at 0
     - Permutation jobs go to row A only, so tile 10 never sets the flag.
   * - Top
     - ``fst_tile_control.sv:200``, tile 11's setup match stuck at 1
     - In idle the count end compares with 31, but the count is always 0 in
       idle and never advances there.
   * - Top
     - ``fst_nonce_test.sv:189``, tile 12's first-word valid not cleared by
       reset or flush
     - The reset of at least 32 cycles clears the pipeline before it, and a
       packet left after a STOP reaches the row end at least five cycles
       before the next grind can start, where it is dropped.
   * - Top
     - ``fst_sequencer.sv:529``, the observe word index cleared in idle
       instead of on entry to the observe wait
     - Every entry to the observe wait comes from idle, where the index is
       already 0, or from word 7, where the 3-bit count wraps to 0.
   * - Top
     - ``fst_dispatch.sv:150``, the row-B stop flag stuck at 0
     - STOP enters both rows on the same edge and passes the same number of
       tiles, so both stops leave the rows in the same cycle and the stored
       flag is never needed.

20. Layout revisions
====================

20.1 Numbering
--------------

``CONFIG`` holds a base-layer revision and a metal revision (MONAL-FST
Interface Specification, section 7). Release 1.0 has both at 0. Release 1.1
is the first metal-only change, made with spare gates on release 1.0's frozen
layout, and adds the two revisions to ``CONFIG`` with metal revision 1 and
base-layer revision 0. Each later metal-only change adds 1 to the metal
revision. A base-layer change, which is a new synthesis and layout, adds 1 to
the base-layer revision and sets the metal revision to 0. Release 2.0 is the
first base-layer change, with base-layer revision 1 and metal revision 0, and
its ``CONFIG`` reads 0x00010010.

The RTL holds both revisions as ``BASE_REVISION`` and ``METAL_REVISION`` of the
register port. Because the released RTL stays frozen, a metal-only change sets
them in a copy of the RTL, which is synthesized for the equivalence check.

20.2 Revision gates
-------------------

From release 2.0 on, bits 8 to 10 of ``CONFIG`` (bits 2:0 of the metal
revision) are built in the RTL from tied gates, one ``fst_revision_bit`` for
each bit. Each holds a ``NOR2x1`` whose A input is on the net of its own
``TIELOx1``. Its B input selects the bit: on the net of its own ``TIEHIx1``
the bit reads 0, and on the low net it reads 1. A metal-only change sets or
clears each of the three bits by moving that one input to the other tie net,
so metal revisions up to 7 need no new gates. The base-layer revision and
bits 11 to 15 stay constants, which synthesis folds into the read
multiplexer, so a metal revision of 8 or more needs spare logic. In
simulation the wrapper is the constant alone, and the kit's cells are
instantiated under ``SYNTHESIS``.

Each bit has a tie pair of its own. The top's floorplan gives every tie load
a tie cell of its own at the pin, so a pair shared by the three gates would be
split in the same way, and the netlist and layout have the same structure.
Both nets of a gate then end at its own A and B pins, so moving B needs only
a short wire. In a trial placement of release 2.0's top every tie lay within
0.8 um of its gate. A base-layer build starts at metal revision 0, so every B
input is on its high net and each tie has a load.

The gates of release 2.0 are listed below, as synthesis names them under
``u_register_port``.

===  ========================  ===========================  ============================  ============
Bit  Gate                      Low tie (A)                  High tie (B in 2.0)           Value in 2.0
===  ========================  ===========================  ============================  ============
8    ``u_revision_8.u_gate``   ``u_revision_8.u_tie_low``   ``u_revision_8.u_tie_high``   0
9    ``u_revision_9.u_gate``   ``u_revision_9.u_tie_low``   ``u_revision_9.u_tie_high``   0
10   ``u_revision_10.u_gate``  ``u_revision_10.u_tie_low``  ``u_revision_10.u_tie_high``  0
===  ========================  ===========================  ============================  ============

The floorplan's tie repair replaces each of the six ties by a new one at its
pin, named after the gate with a number (``u_revision_8.u_gate_74``, for
example), on a new net. The numbers depend on the other ties of the top, so a
metal-only change finds each gate by its name and takes the tie nets from its
A and B pins in the layout.

In release 1.1's layout, bits 8 to 10 are each built from one spare
``NOR2x1`` of the top instead, whose B input sits on a tie net of its spare
group in the same way. These gates are listed below, as release 1.1's
metal-only change connects them.

===  ==================  ==================  ============
Bit  Spare cell          Tie net in 1.1      Value in 1.1
===  ==================  ==================  ============
8    ``spare_1_nor_0``   ``spare_1_low``     1
9    ``spare_16_nor_1``  ``spare_16_high``   0
10   ``spare_17_nor_0``  ``spare_17_high``   0
===  ==================  ==================  ============
