.. ===========================================================================
.. interface.rst  Port and register behaviour of the PCU
.. ===========================================================================

==============================
PCU Interface Specification
==============================

1 Description
=============

The program-context unit (``pcu``) accepts one 768-bit packet header vector
(PHV) per ``core_clk`` cycle together with a 6-bit program ID. For each
accepted PHV it returns, exactly 9 cycles later, two 128-bit match keys, two
20-bit table addresses and a 114-bit action-microcode slice, all built from the
active configuration of that program. Configuration is held in eight
single-port memories of 128 words of 64 bits. A register-ring node on the
separate ``ring_clk`` writes the inactive copy of a program and swaps copies
atomically.

This document states what is seen at the ports and in the registers that the
ring can read. It is the reference for the testbench and the reference model.
Internal stage names (S1 to S9) are used where they fix an ordering.

2 Ports
=======

All ports are listed below. Data ports are sampled or launched on the rising
edge of the clock named in the table. Bit 0 of every bus is the least
significant bit.

====================== ===== ====== ========== ==========================================
Port                   Dir   Width  Clock      Function
====================== ===== ====== ========== ==========================================
``core_clk``           in    1      \-         core clock, 1.0 GHz
``ring_clk``           in    1      \-         ring clock, 200 MHz, asynchronous
``core_rst_n``         in    1      async      core domain reset, active low
``ring_rst_n``         in    1      async      ring domain reset, active low
``phv_data``           in    768    core_clk   PHV, byte b on bits 8b+7 to 8b
``phv_program``        in    6      core_clk   program ID of the PHV
``phv_valid``          in    1      core_clk   PHV offered
``phv_ready``          out   1      core_clk   PHV taken when valid and ready are high
``out_key_a``          out   128    core_clk   match key A, byte s on bits 8s+7 to 8s
``out_key_b``          out   128    core_clk   match key B
``out_addr_a``         out   20     core_clk   table address for key A
``out_addr_b``         out   20     core_clk   table address for key B
``out_microcode``      out   114    core_clk   action-microcode slice
``out_valid``          out   1      core_clk   outputs carry a packet's result
``out_ecc_error``      out   1      core_clk   an uncorrectable word was read
``ring_in_valid``      in    1      ring_clk   ring message present
``ring_in_data``       in    85     ring_clk   ring message
``ring_out_valid``     out   1      ring_clk   ring message present
``ring_out_data``      out   85     ring_clk   ring message
``scan_enable``        in    1      both       scan shift enable, 0 in functional mode
``scan_in``            in    12     both       scan chain inputs
``scan_out``           out   12     both       scan chain outputs
====================== ===== ====== ========== ==========================================

Every output is driven from a register. ``scan_in`` and ``scan_out`` are
joined to the chains at layout, where each ``scan_out`` bit is driven
through a port buffer by the last flip-flop of its chain. In the RTL ``scan_out`` is 0 and ``scan_in`` is
unused.

3 Packet Link
=============

3.1 Handshake and latency
-------------------------

A PHV is accepted at a rising edge of ``core_clk`` at which ``phv_valid`` and
``phv_ready`` are both high. ``phv_data`` and ``phv_program`` are sampled at
that edge. The source may hold or drop ``phv_valid`` at any time.

If a PHV is accepted at the edge that ends cycle 0, its result is presented
with ``out_valid`` high during cycle 9, that is, ``out_valid`` is sampled high
at the 9th rising edge after the accepting edge. The latency is fixed and
results leave in the order in which PHVs were accepted. There is no ready on
the output link.

In every cycle in which ``out_valid`` is low, ``out_key_a``, ``out_key_b``,
``out_addr_a``, ``out_addr_b``, ``out_microcode`` and ``out_ecc_error`` are 0.

``phv_ready`` is high in every cycle while the core domain is out of reset,
with the exceptions below.

- It is low while the core domain is in reset (section 7).
- It is low during the memory clear that follows a joint reset (section 7.4).
- It is low for one cycle when the slot guard takes a slot (section 6.3).

With ``phv_valid`` high in every cycle and no ring access pending, one PHV is
accepted in every cycle (1000 Mpps at 1.0 GHz).

3.2 Configuration words
-----------------------

Each memory word holds 57 data bits protected by 7 check bits (section 3.6).
The address of a word is ``{program[5:0], version}``, so each program has two
copies, version 0 at the even address and version 1 at the odd address. The
eight memories hold the fields below.

====== ============ ========== ===========================================
Macro  Select code  Data bits  Content
====== ============ ========== ===========================================
0      0            56:0       key A selectors 0 to 7
1      1            56:0       key A selectors 8 to 15
2      2            56:0       key B selectors 0 to 7
3      3            56:0       key B selectors 8 to 15
4      4            56:0       table A parameters
5      5            56:0       table B parameters
6      6            56:0       microcode bits 56 to 0
7      7            56:0       microcode bits 113 to 57
====== ============ ========== ===========================================

A key layout word holds eight 7-bit byte indices. Selector j of the word
(j = 0 to 7) is held in bits 7j+6 to 7j. Bit 56 is reserved and ignored. In
macro 1 and macro 3, selector j of the word is selector j+8 of the key.

The table parameter word is laid out as follows.

======= ======= =============================================================
Bits    Field   Meaning
======= ======= =============================================================
19:0    base    first address of the table
24:20   size    table holds 2^size entries; a value above 16 is taken as 16
40:25   seed    initial value of the CRC
56:41   enable  byte enable, bit s enables byte s of the key
======= ======= =============================================================

3.3 Version select
------------------

A 64-bit active-version register holds one bit per program. A PHV of program
p reads all eight memories at version ``active[p]``, so every result is built
from eight words of one copy. The bit is read in the cycle after the PHV is
accepted (stage S1). An ACTIVATE that changes ``active[p]`` at the end of
core cycle t is seen by a PHV of program p whose S1 cycle is after t, and not
by one whose S1 cycle is t or earlier. Results of one program therefore change
from the old copy to the new one exactly once, in acceptance order, and never
mix words of the two copies.

3.4 Key building
----------------

Each key has 16 byte selectors. Selector s of a key reaches a window of
``SELECTOR_REACH`` consecutive PHV bytes starting at byte

    start(s) = floor(s x (96 - SELECTOR_REACH) / 15)

``SELECTOR_REACH`` is 96, so every window is bytes 0 to 95. For a selector
with index i (from the layout word) and the key's byte enable e (from the
table parameter word of the same key):

    key byte s = PHV byte i,  if e[s] = 1 and start(s) <= i < start(s) + SELECTOR_REACH
    key byte s = 0,           otherwise

Indices 96 to 127 therefore always give a zero byte.

3.5 Hash and table address
--------------------------

Each key is hashed by CRC-16 with the polynomial x^16 + x^12 + x^5 + 1
(0x1021). The register starts at the table's seed. The key is shifted in byte
0 first, each byte most significant bit first, with no reflection and no final
XOR. Per bit b:

    feedback = crc[15] xor b
    crc      = (crc << 1) mod 2^16
    crc      = crc xor 0x1021, if feedback = 1

The table address is

    addr = (base + (crc and (2^size - 1))) mod 2^20

with size taken as 16 where the field is above 16. Size 0 gives the base
itself. A table is placed correctly when base + 2^size is at most 2^20. A table
that breaks this rule wraps to the bottom of the address space, as the sum is
taken modulo 2^20.

3.6 Error correction
--------------------

Each 64-bit word is an extended Hamming (64,57) code. Word bit k holds code
position k. Positions 1, 2, 4, 8, 16 and 32 hold check bits. The 57 data bits
d0 to d56 fill positions 3, 5, 6, 7, 9, ... 63, all positions that are not a
power of two, in ascending order. Position 0 holds the overall parity.

- Check bit at position 2^j makes the XOR of all positions 1 to 63 whose index
  has bit j set equal to 0.
- Position 0 makes the XOR of all 64 bits equal to 0.

The all-zero word is a valid code word with zero data. On a read, the syndrome
is the XOR of the indices of all positions 1 to 63 that hold a 1, and the
parity is the XOR of all 64 bits.

========= ======== ================= ========================================
Syndrome  Parity   Decode status     Data used
========= ======== ================= ========================================
0         0        clean             as read
any       1        corrected         bit at the syndrome's position inverted
non-zero  0        uncorrectable     as read, uncorrected
========= ======== ================= ========================================

``out_ecc_error`` is high with a result when at least one of its eight words
was uncorrectable. A corrected word is not flagged at the outputs.

3.7 Error counters
------------------

Two 16-bit counters count accepted PHVs by their decode results. The corrected
counter counts PHVs for which at least one word was corrected and none was
uncorrectable. The uncorrectable counter counts PHVs for which at least one
word was uncorrectable. Each counter stops at 0xFFFF. Ring READs are not
counted. A PHV accepted at rising edge a is counted if the core domain is
still out of reset after edge a+3, when its words have been decoded, so a
PHV that a core reset drops after that point is still counted. Both counters are read by READ_REG and are cleared only by a joint
reset.

4 Ring Messages
===============

4.1 Message format
------------------

A ring message is 85 bits wide, with the fields below.

======== ========= ==========================================================
Bits     Field     Meaning
======== ========= ==========================================================
84:79    hop       nodes still to pass before the addressed node
78:76    opcode    command, table 4.2
75:74    status    0 REQUEST, 1 ACCEPTED, 2 BUSY, 3 NOT_READY
73:71    macro     memory select code 0 to 7
70:65    program   program ID
64       version   copy, used by READ
63:0     data      command data or reply data
======== ========= ==========================================================

4.2 Opcodes
-----------

The opcodes and their use of the fields are listed below.

====== ============ ====== ===================================================
Code   Command      Slot   Fields used
====== ============ ====== ===================================================
0      STATUS       no     data[0] page, data[1] clear ABORTED
1      WRITE        yes    macro, program, data[56:0]
2      WRITE_RAW    yes    macro, program, data[63:0]
3      READ         yes    macro, program, version
4      READ_REG     no     data[2:0] register select, program
5      ACTIVATE     no     program
6, 7   reserved     \-     none
====== ============ ====== ===================================================

4.3 Node behaviour
------------------

The node registers ``ring_in_valid`` and ``ring_in_data`` and drives
``ring_out_valid`` and ``ring_out_data`` from registers. A message sampled at
rising edge k of ``ring_clk`` leaves with ``ring_out_valid`` high after edge
k+2, so it is sampled downstream at edge k+3. Every message is
forwarded, with its hop count reduced by one modulo 64. A message that arrives
with hop count 0 and status REQUEST is addressed to this node. The node writes
its reply into the status field of that message, and for STATUS also into its
data field, and forwards it in the same slot. All other fields are forwarded
unchanged. ``ring_out_data`` is 0 in every cycle in which ``ring_out_valid``
is low.

4.4 Replies
-----------

The reply to an addressed message is chosen in the order below.

1. STATUS and the reserved opcodes are answered ACCEPTED. STATUS replaces the
   data field with the requested page (section 5.3). A reserved opcode has no
   effect.
2. Any other command is answered NOT_READY when the core domain is in reset or
   clearing its memories (core not ready, as seen in the ring domain). Nothing
   is done.
3. It is answered BUSY when a command is pending. Nothing is done.
4. Otherwise it is answered ACCEPTED and becomes the pending command.

The ring domain sees the core not ready from the 2nd rising edge of
``ring_clk`` after ``core_rst_n`` falls. It sees the core ready again from
the 2nd rising edge of ``ring_clk`` after ``phv_ready`` rises. Each is one
edge later where a synchronizer's first stage resolves late.

A command is pending from its ACCEPTED reply until its outcome has returned to
the ring domain. The node holds one command at a time, so commands execute in
the order in which they were accepted. The host keeps one command outstanding
per node and sends the next only after ACCEPTED, retrying a BUSY or NOT_READY
command first. STATUS may be sent at any time.

5 Commands and Registers
========================

5.1 Command execution
---------------------

Each pending command executes once in the core domain and returns one of the
outcomes DONE, INCOMPLETE or ABORTED.

=========== ==================================================================
Command     Action in the core domain
=========== ==================================================================
WRITE       Encodes data[56:0] and writes it to the macro at address
            ``{program, not active[program]}`` in an idle slot. Sets bit
            ``macro`` of the program's written mask. Outcome DONE.
WRITE_RAW   As WRITE, but writes data[63:0] unencoded. Outcome DONE.
READ        Reads the macro at ``{program, version}`` in an idle slot. The
            result word is the raw 64-bit word and the decode status is that
            of section 3.6. Outcome DONE.
READ_REG    Loads the register chosen by data[2:0] into the result word,
            with a clean decode status. Outcome DONE.
ACTIVATE    If all eight bits of the program's written mask are set, inverts
            ``active[program]``, clears the mask and gives DONE. Otherwise
            changes nothing and gives INCOMPLETE.
=========== ==================================================================

WRITE, WRITE_RAW and ACTIVATE leave the result word and decode status as
they were. The inactive copy of a WRITE is the one inactive when the write
takes place.

The READ_REG selects are listed below.

====== ====================================================================
data   Result word
====== ====================================================================
0      corrected counter in bits 15:0
1      uncorrectable counter in bits 15:0
2      ``active[31:0]``
3      ``active[63:32]``
4      written mask of ``program`` in bits 7:0, bit m for macro m
5-7    0
====== ====================================================================

5.2 Written masks
-----------------

Each program has an 8-bit written mask, one bit per macro. A WRITE or
WRITE_RAW sets the bit of its macro. A successful ACTIVATE clears the mask of
its program. All masks are cleared while either domain is in reset, alone or
jointly, so after any reset all eight words of a program must be written again
before it can be activated. A program therefore cannot be swapped to a copy
with a word that was not written since its last swap or the last reset.

5.3 STATUS pages
----------------

STATUS is answered in the ring domain from the registers below. Page 0 is the
result word of the last READ or READ_REG. Page 1 is laid out as follows.

====== ============== ======================================================
Bit    Field          Meaning
====== ============== ======================================================
0      corrected      last READ found a corrected error
1      uncorrectable  last READ found an uncorrectable error
2      busy           a command is pending
3      aborted        sticky, section 7.3
5:4    outcome        last outcome: 0 none, 1 DONE, 2 INCOMPLETE, 3 ABORTED
6      ready          core domain ready, as seen in the ring domain (4.4)
63:7   \-             0
====== ============== ======================================================

The outcome field is updated when a command's outcome returns. While busy is
set, it describes the command before the pending one. With data[1] set, STATUS
reports ABORTED as it stood and then clears it. If ABORTED is set in the
cycle in which STATUS clears it, it stays set. The result word, decode status,
outcome and aborted bit are 0 after a joint reset.

6 Memory Access Rules
=====================

6.1 Idle slots
--------------

All eight memories are read together for every accepted PHV, in the cycle
after acceptance (S1). A ring access (WRITE, WRITE_RAW or READ) uses a macro
only in an idle slot, a cycle in which no PHV is in S1, that is, a cycle that
follows an edge at which no PHV was accepted. A packet and a ring access
therefore never use a macro in the same cycle, and the packet always has
priority.

6.2 Requests that meet
----------------------

The cases in which two requests meet on one address or resource have the
outcomes below.

================================= ==========================================
Case                              Outcome
================================= ==========================================
PHV and ring access, same macro   The PHV reads. The access waits for an idle
                                  slot or the slot guard.
WRITE to the copy a PHV reads     Cannot happen. WRITE goes to the inactive
                                  copy and PHVs read the active one.
READ of the active copy           Allowed. It takes an idle slot and returns
                                  the word as stored.
ACTIVATE and a PHV lookup of the  A PHV whose S1 cycle is the ACTIVATE's
same program in one cycle         cycle or earlier uses the old copy. Later
                                  PHVs use the new copy (section 3.3).
WRITE against ACTIVATE            Executed one at a time in acceptance order.
                                  A command answered BUSY did nothing.
ACTIVATE before a retried WRITE   Refused as INCOMPLETE while the mask lacks
                                  that WRITE's macro.
Second command while one pends    Answered BUSY, nothing done.
Slot guard against a PHV          The PHV is held off by ``phv_ready`` low
                                  for one cycle (section 6.3).
================================= ==========================================

6.3 Slot guard
--------------

A ring access that has waited 64 core cycles without an idle slot drives
``phv_ready`` low for exactly one cycle. The following cycle is then an idle
slot, and the access takes it unless an earlier idle slot came. Each access
takes at most one such cycle, and ``phv_ready`` is never low for this reason
while no access is pending. Under unbroken traffic a command that needs a slot
therefore costs at most one slot, and a STATUS sampled 30 ``ring_clk`` cycles
or more after the edge at which its ACCEPTED reply leaves the node shows its
outcome.

7 Resets
========

7.1 Reset of the core domain
----------------------------

``core_rst_n`` is asserted asynchronously and acts through a three-stage
synchronizer on ``core_clk``. While the core domain is in reset:

- ``phv_ready`` and ``out_valid`` are low. The core domain enters reset at
  the 4th rising edge of ``core_clk`` after ``core_rst_n`` falls (the 5th
  where the synchronizer's first stage resolves late), and ``phv_ready``
  falls at that same edge, so no PHV is accepted while the core domain is in
  reset. A PHV accepted at the entry edge itself, with ``phv_ready`` still
  high in the cycle before it, is the last one taken and is not delivered.
  Under section 3.7 a PHV is counted exactly when it was accepted at or
  before the last edge before ``core_rst_n`` falls (one edge later where the
  first stage resolves late). A PHV accepted before that and not yet
  delivered is either delivered correctly at its fixed latency or not at
  all.
- A pending command that the core domain has not executed when it enters
  reset is ended with the outcome ABORTED and has no effect. One that it has
  executed returns its outcome as usual. The outcome returns to the ring
  domain within 6 ``ring_clk`` cycles after ``core_rst_n`` falls or after
  the ACCEPTED reply leaves the node, whichever is later.
- All written masks are cleared.
- The ring node keeps forwarding messages and answers commands NOT_READY.

The active-version register, the memory contents, the error counters and the
ring-domain registers keep their values. Without a memory clear,
``phv_ready`` rises no later than the 6th rising edge of ``core_clk`` after
``core_rst_n`` rises, and a PHV offered in the first cycle in which
``phv_ready`` is high is accepted.

7.2 Reset of the ring domain
----------------------------

``ring_rst_n`` is asserted asynchronously and acts through a two-stage
synchronizer on ``ring_clk``. The ring domain enters reset at the 3rd rising
edge of ``ring_clk`` after ``ring_rst_n`` falls (the 4th where the
synchronizer's first stage resolves late), and ``ring_out_valid`` falls at
that edge. The ring reset is ring-wide. The master asserts
``ring_rst_n`` of every node together and sends nothing while it is asserted.
While the ring domain is in reset:

- The node drops every arriving message and holds ``ring_out_valid`` low.
- All written masks are cleared.
- A command accepted before the reset is not ended. It completes in the core
  domain. If its outcome returns during the reset it is dropped, and if it
  returns after the reset it is recorded as usual. A WRITE that executes
  after the core domain has seen the ring reset end keeps its mask bit.
- Packet traffic in the core domain continues unaffected.

If a command is pending when the ring reset begins, ABORTED is set. The
result word, decode status, outcome and ABORTED keep their values otherwise. A
message sampled at the fourth or a later rising edge of ``ring_clk`` after
``ring_rst_n`` rises is taken, so the master must wait at least four
``ring_clk`` cycles after release at every node before it sends.

7.3 ABORTED
-----------

ABORTED is a sticky bit that tells the host that the outcome of a command may
have been lost to a reset. It is set when a core reset ends a pending command,
which then had no effect, and when a ring reset begins while a command is
pending, which then may have completed. It is cleared only by
a joint reset or by a STATUS with data[1] set. After ABORTED the host reads
the state it needs (READ, READ_REG) and writes all eight words of a program
again before ACTIVATE.

7.4 Joint reset
---------------

A joint reset is both resets asserted together for at least the minimum length
(section 7.5), as at power-up. Each domain takes the two resets as joint only
when it has seen both asserted, after their synchronizers, for four consecutive
cycles of its own clock, so two resets that do not overlap are never taken as
joint. A joint reset, in addition to the effects above:

- clears the active-version register, the written masks and both error
  counters,
- clears the result word, decode status, outcome and ABORTED,
- writes the all-zero code word to all 128 addresses of all eight memories
  after the core reset ends. This takes 128 cycles, during which
  ``phv_ready`` is low and commands are answered NOT_READY. A core reset during
  the clear starts it again from address 0. ``phv_ready`` rises within 140
  ``core_clk`` cycles after ``core_rst_n`` rises.

After a joint reset every program reads zero words on version 0. The keys are
0, both addresses are 0 and the microcode is 0.

7.5 Minimum reset length
------------------------

Every reset pulse, alone or joint, must last at least 20 ``ring_clk``
cycles and at least 100 ns at the pins, and the two pulses of a joint reset must overlap for at
least 100 ns. The length is set by the slower clock and the chain below,
counted in ``ring_clk`` cycles of 5 ns.

======================================================== ================
Step                                                     Ring cycles
======================================================== ================
Core reset seen in the ring domain, 2 stages plus phase  3
Joint filter in the ring domain                          4
Command toggle cleared and seen in the core domain       1
Core reply toggle seen in the ring domain                3
Sum                                                      11
Minimum with margin for a second reply                   20
======================================================== ================

The core domain's own chain is shorter: 3 stages plus phase and 4 cycles of
filter take 8 ns. Two resets whose assertions do not overlap are never taken
as joint, even when one is released at the edge at which the other is
asserted. An overlap shorter than 100 ns is not allowed, because the core
domain may then take the resets as joint while the ring domain does not.

8 Modes
=======

In functional mode ``scan_enable`` is 0. In shift mode ``scan_enable`` is 1
and both clocks run at 100 MHz. Each of the 12 chains shifts from
``scan_in[n]`` to ``scan_out[n]`` by one flip-flop per clock edge of the
chain's clock. The scan flip-flops pass on only their inverted output, so a
bit that has passed n flip-flops leaves inverted n times. Clock gates are transparent while ``scan_enable`` is 1. The
chains are built at layout, and chain lengths and order are given in the
layout reports.
