Jura-DSP interface
==================

This document gives everything that can be seen at the ports of ``jura_dsp``
and in its registers: the packet and its slot encoding, the register model,
the memories, the streams, the AHB-Lite map and the resets. A testbench can be
written from it alone. The reference model in ``model/`` follows it bit for
bit.

It describes two releases. Release 1.0 is the first. Release 1.1 is a
functional ECO on the routed layout of release 1.0, and adds the SATURATION
register at AHB address 0x3008. Ports, pins and every other behaviour are the
same in both. Where they differ, the text names the release. Release 2.0 is a
133 MHz grade of release 1.1, and its section at the end gives all that
differs in it, as do the sections of release 2.1 (spare cells) and release
2.2 (the RESERVED register at 0x300C).

Ports
-----

Every port is on the north edge, in the order given by the pin order file of
the floorplan (see the plan).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz (133 MHz in release 2.0)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released in step with ``hclk``
   * - ``pkt_valid``
     - in
     - 1
     - ``clk``
     - a packet is presented
   * - ``pkt_ready``
     - out
     - 1
     - ``clk``
     - the block can accept a packet (registered)
   * - ``pkt_slot``
     - in
     - 96
     - ``clk``
     - four 24-bit slots, slot s is ``pkt_slot[24*s+23:24*s]``
   * - ``pkt_rot``
     - in
     - 2
     - ``clk``
     - ring rotation of the packet
   * - ``pkt_flags``
     - out
     - 8
     - ``clk``
     - condition flags (registered)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[31:0]``, ``s_axis_tlast``
     - in, out, in, in
     - 35
     - ``clk``
     - sample stream into the block
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[31:0]``, ``m_axis_tlast``
     - out, in, out, out
     - 35
     - ``clk``
     - result stream out of the block
   * - ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 54
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 34
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     -
     - scan shift enable, test mode; both 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 16
     -
     - scan chains 0 to 7

Every output of the block is driven from a flip-flop, except ``scan_out``,
which comes from the last flop of its chain.

Packets
-------

A packet is accepted at a rising edge of ``clk`` with ``pkt_valid`` and
``pkt_ready`` both high. ``pkt_ready`` is registered. It is high when the
block is out of reset and its one-entry skid register is empty, so it falls
one cycle after the pipeline starts to hold a packet back, and the packet that
is accepted in that cycle waits in the skid register. The sequencer keeps
``pkt_slot`` and ``pkt_rot`` stable while ``pkt_valid`` is high and
``pkt_ready`` is low, as on AXI4-Stream.

Each packet has four slots. Slots 0 and 1 go to the load/store units LS0 and
LS1, slots 2 and 3 to the ALU/MAC units MAC0 and MAC1. An all-zero slot is a
NOP, and a packet of four NOPs is an empty packet. Reserved opcodes execute as
NOP. Release 2.2 also records them in RESERVED (section Release 2.2).

Pipeline and visibility
~~~~~~~~~~~~~~~~~~~~~~~

The pipeline has the stages R, M, X and W after the port register. Every
stage moves forward together, one step for each packet that leaves R. A
packet leaves R at a clock edge when it is in the port register and no stall
holds it. In any other cycle the whole pipeline is frozen. A packet is
written back when it leaves W, which is the edge at which the third packet
after it leaves R. With packets back to back and no stall, a packet accepted
at edge 0 is written back at edge 4.

Because of this, results depend only on the packet sequence, never on gaps in
``pkt_valid`` or on stalls. The sequencer drains the pipeline with four empty
packets.

Register operands are read in R, with these results visible:

* every write-back of packets four or more places ahead of the reader;
* every pointer update (LD, ST, MODP) and coefficient pointer change (SETCP,
  dual multiply) of every earlier packet, since these are made as a packet
  leaves R.

A packet one to three places behind a writer reads the old value. The one
exception is the accumulator of a dual multiply, which is read in W and
therefore includes the result of the packet just before it, so back-to-back
multiply-accumulates into one accumulator never stall.

Memory accesses (LD, ST) are made as the packet leaves R, in packet order. A
load sees every store of the packets before it.

Stalls
~~~~~~

The pipeline holds a packet in R only for these reasons:

* the packet needs more samples than the sample FIFO holds (one for each IN);
* the packet needs more free entries than the result FIFO has (one for each
  OUT).

It freezes for one cycle after a packet leaves R in these cases:

* LS0 and LS1 of that packet address the same data bank. LS0's access is made
  as the packet leaves R, LS1's in the frozen cycle after it;
* an AHB access to a data or coefficient bank takes the memory (one frozen
  cycle for each access);
* from release 1.1, an AHB read of SATURATION, and in release 2.2 of RESERVED,
  takes the memory grant like a bank access (one frozen cycle for each read),
  although it enables no bank.

Stalls change timing only. They never change results.

Latency
~~~~~~~

With packets back to back, a load reaches its register, and a dual multiply
its accumulator, at the fourth edge after the packet's acceptance. A packet
that executes OUT puts its word into the result FIFO as it leaves R, and the
word can appear on ``m_axis_tdata`` from the next cycle.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Bank
     - Entries
     - Width
     - Reached by
   * - LS0 private, LS1 private
     - ``REG_ENTRIES``
     - 32
     - its own load/store slot
   * - MAC0 private, MAC1 private (accumulators)
     - ``REG_ENTRIES``
     - 40
     - its own ALU/MAC slot
   * - ring banks 0 to 3
     - ``REG_ENTRIES``
     - 32
     - slot s reaches ring bank (s + ``pkt_rot``) mod 4
   * - coefficient pointer of MAC0, MAC1
     - 1
     - 3 x 8 (pointer, base, length)
     - its own ALU/MAC slot

``REG_ENTRIES`` is 12 in both releases (see the plan). A register specifier is
5 bits. Bit 4 selects the ring bank of the slot (1) or the slot's private bank
(0), and bits 3:0 are the index. An index at or above ``REG_ENTRIES`` is
reserved: it reads as zero and a write to it is dropped. A pointer field (4
bits) and an accumulator field (4 bits) always name the private bank.

The rotation is a permutation, so each ring bank is reached by exactly one
slot of a packet. A packet carries its own rotation to W.

Every register, flag and pointer is zero after the core reset. Memory
contents are not changed by either reset.

A 32-bit register value used as a 40-bit operand is sign-extended. A 40-bit
result written to a ring register is saturated to 32 bits. A 32-bit result
written to a 40-bit accumulator is sign-extended.

Load/store slots
----------------

.. list-table::
   :header-rows: 1

   * - Opcode ``[23:19]``
     - Name
     - Fields
     - Operation
   * - 0x00
     - NOP
     -
     -
   * - 0x01
     - LD
     - d ``[18:14]``, p ``[13:10]``, mode ``[9:8]``, step ``[7:0]``
     - d = dmem[addr(p)]; update p
   * - 0x02
     - ST
     - s ``[18:14]``, p, mode, step
     - dmem[addr(p)] = s; update p
   * - 0x03
     - MODP
     - p, mode, step
     - update p
   * - 0x04
     - LDI
     - d ``[18:14]``, imm ``[13:0]``
     - d = imm sign-extended to 32 bits
   * - 0x05
     - LDIH
     - d ``[18:14]``, imm ``[13:0]``
     - d = {imm, d[17:0]} (d read in R)
   * - 0x06
     - MOV
     - d ``[18:14]``, s ``[13:9]``
     - d = s
   * - 0x07
     - IN
     - d ``[18:14]``
     - d = next sample; its ``tlast`` goes to the slot's flag
   * - 0x08
     - OUT
     - s ``[18:14]``, last ``[13]``
     - push s to the result stream, ``tlast`` = last

Unused fields are ignored. A packet whose two load/store slots both execute
IN takes two samples, the older to LS0. Two OUTs in one packet push LS0's
word first.

Pointers
~~~~~~~~

A pointer is a private register of the load/store unit. Bits 10:0 are a word
address in the data memory, bits 28:18 a length L (0 to 2047), and the other
bits are kept but not used. LD and ST use the address as it stands in R, then
write the updated pointer back as the packet leaves R. The update changes bits
10:0 only. LD, ST and MODP write the pointer back in every mode, mode 0
included, where the address is unchanged. The step is a signed 8-bit field of the instruction (-128 to 127).
N is the number of address bits that L needs, so 2^N >= L: N = 0 for L <= 1,
and otherwise N = ceil(log2(L)). The address is split into a base (bits above
N) and an offset (the low N bits).

.. list-table::
   :header-rows: 1

   * - mode
     - Name
     - New address
   * - 0
     - none
     - unchanged
   * - 1
     - linear
     - (address + step) mod 2048
   * - 2
     - modulo
     - t = offset + step; if t >= L then t = t - L; if t < 0 then t = t + L;
       base + (t mod 2^N)
   * - 3
     - bit-reverse
     - base + rev_N((rev_N(offset) + step) mod 2^N), where rev_N reverses the
       low N bits

So a length of 0 or 1 leaves the address unchanged in modulo and bit-reverse
mode. Modulo mode steps through a circular buffer of L words that starts at a
multiple of 2^N. The address stays in the buffer when -L <= step <= L. A
larger step gives the formula's address, which may lie outside it. Bit-reverse
mode with L = 2^N and step 1 visits the buffer in bit-reversed order, as an
FFT of 2^N points needs (Programmable DSP Architectures, the lecture's section
on address generation).

Example: p = 0x0050_0106 holds address 0x106 and L = 20, so N = 5, the base is
0x100 and the offset 6. LD with mode 2 and step 15 reads word 0x106 and leaves
the address at 0x101 (6 + 15 = 21, 21 - 20 = 1).

If the same private register is written in one cycle by a pointer update and
by the write-back of an older packet, the pointer update wins, since it
belongs to the younger packet. The pointer update writes the whole register
with the value read in R and the new address.

Data memory
~~~~~~~~~~~

The data memory holds 2,048 words of 32 bits in four banks of 512. Word
address bits 1:0 select the bank and bits 10:2 the row. When LS0 and LS1 of
one packet address the same bank, LS0's access comes first:

.. list-table::
   :header-rows: 1

   * - LS0
     - LS1, same word
     - Outcome
   * - LD
     - LD
     - both read the word
   * - ST
     - LD
     - LS1 reads LS0's stored value
   * - LD
     - ST
     - LS0 reads the old value, then LS1's value is stored
   * - ST
     - ST
     - LS1's value remains

Accesses to two different banks are made together and cannot meet on a word.

ALU/MAC slots
-------------

Dual multiply
~~~~~~~~~~~~~

Opcodes 0x10 to 0x1F. Bit 22 of the slot is ``acc`` (1: add to the
accumulator, 0: replace it), bit 21 ``cross``, bit 20 ``neg_hi`` and bit 19
``neg_lo``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - a
     - ``[18:15]``
     - accumulator, private bank
   * - x
     - ``[14:10]``
     - register with two Q15 operands, x.hi = bits 31:16, x.lo = bits 15:0
   * - cstep
     - ``[9:8]``
     - coefficient pointer update: 0 none, 1 forward, 2 back, 3 none
   * - ysel
     - ``[7]``
     - 0: y is the coefficient word at the pointer, 1: y is register yr
   * - yr
     - ``[6:2]``
     - register specifier for y when ysel is 1

The products are Q15 x Q15, shifted left by one to Q31 and sign-extended to
40 bits:

* straight (cross = 0): p_hi = x.hi * y.hi, p_lo = x.lo * y.lo;
* crossed (cross = 1): p_hi = x.hi * y.lo, p_lo = x.lo * y.hi.

The accumulator becomes (acc ? a : 0) + (neg_hi ? -p_hi : p_hi) + (neg_lo ?
-p_lo : p_lo), modulo 2^40. There is no saturation inside the accumulator.
-1.0 x -1.0 gives +1.0 (0x00_8000_0000), and the 8 guard bits hold the sum of
at least 128 such products. A complex product (ar + j ai)(br + j bi), with
real parts in the high halves, is two instructions: straight with neg_lo for
the real part and crossed for the imaginary part.

The coefficient memory of MAC0 is coefficient bank 0 and that of MAC1 is
bank 1, 256 words each. The coefficient pointer has a pointer c, a base b and
a length l. A forward step gives c = b if c + 1 = b + l (mod 256), else c + 1.
A back step gives c = b + l - 1 if c = b, else c - 1. With l = 0 the pointer
simply counts modulo 256. The step is made as the packet leaves R, whether or
not y comes from the coefficient memory.

ALU operations
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Result
   * - 0x00
     - NOP
     -
     -
   * - 0x01
     - ADD
     - d ``[18:14]``, a ``[13:9]``, b ``[8:4]``
     - a + b
   * - 0x02
     - SUB
     - d, a, b
     - a - b
   * - 0x03
     - SHR
     - d, a, n ``[8:4]``, a count of 0 to 31
     - a shifted right arithmetically by n, rounded half up
   * - 0x04
     - SHL
     - d, a, n
     - a shifted left by n
   * - 0x05
     - PACK
     - d, a, b
     - {sat16(rnd16(a)), sat16(rnd16(b))}
   * - 0x06
     - TST
     - f ``[18:17]``, a ``[13:9]``, cond ``[8:7]``
     - flag f = cond(a)
   * - 0x07
     - SETCP
     - base ``[18:11]``, length ``[10:3]``
     - c = b = base, l = length
   * - 0x08
     - LDI
     - d, imm ``[13:0]``
     - imm sign-extended
   * - 0x09
     - MOV
     - d, a
     - a

Operands a and b are 40-bit. Sums, differences and left shifts wrap modulo
2^40. SHR with n = 0 returns a, otherwise (a + 2^(n-1)) >> n computed without
overflow. rnd16(a) is (a + 2^15) >> 16 computed without overflow (round half
up from Q31 to Q15), and sat16 limits it to -32768 to 32767. TST conditions
are 0: a = 0, 1: a < 0, 2: a > 0, 3: a >= 0. SETCP takes effect as the packet
leaves R, so the next packet uses the new pointer.

Saturation and rounding happen only at write-back to a 32-bit or 16-bit
destination, and rounding is always half up (add half an LSB of the
destination, then truncate). ADD, SUB, SHR, SHL and MOV saturate only when d
is a ring register. The saturation flag follows the ring bit of d even when
the index is reserved and the write is dropped. PACK sets it when either half
saturates, whatever d is.

Flags
-----

``pkt_flags`` is registered and changes as a packet leaves W.

.. list-table::
   :header-rows: 1

   * - Bit
     - Written by
     - Value
   * - 3:0
     - TST, flag f
     - the condition; when both ALU/MAC slots of a packet write the same flag,
       MAC1's value is kept
   * - 4
     - MAC0: ADD, SUB, SHR, SHL, MOV, PACK
     - 1 when the write-back saturated, else 0
   * - 5
     - MAC1: the same
     - the same
   * - 6
     - LS0: IN
     - ``tlast`` of the sample
   * - 7
     - LS1: IN
     - ``tlast`` of the sample

Other operations leave the flags unchanged. When packet n is accepted,
``pkt_flags`` holds the flags after packet n-5 or after packet n-4, depending
on stalls and gaps. So the sequencer may choose packet k+6 from the flags of
packet k, and a program that does so must not change those flags in packets
k+1 to k+5.

Streams
-------

The sample FIFO and the result FIFO hold four words each (32 bits and
``tlast``). ``s_axis_tready`` is high when the sample FIFO has a free entry
and the core is out of reset. ``m_axis_tvalid`` is high when the result FIFO
holds a word and the core is out of reset. Both are registered. A packet's IN
takes its samples as it leaves R, and its OUT pushes as it leaves R. The core
reset empties both FIFOs.

AHB-Lite slave
--------------

The slave answers transfers with ``hsel``, ``hready`` and ``htrans`` NONSEQ or
SEQ. IDLE and BUSY transfers get a zero-wait OKAY. Only word transfers
(``hsize`` = 2) at word addresses are supported, and any other size or
alignment gets an ERROR response.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Access
   * - 0x0000 to 0x1FFF
     - data memory, word address ``haddr[12:2]``
     - read, write
   * - 0x2000 to 0x23FF
     - coefficient bank 0, word ``haddr[9:2]``
     - read, write
   * - 0x2400 to 0x27FF
     - coefficient bank 1, word ``haddr[9:2]``
     - read, write
   * - 0x3000
     - ID: 0x4A44 in bits 31:16, the version in bits 15:8 (0x01 in release
       1.0, 0x02 in release 1.1), ``REG_ENTRIES`` in bits 7:0. It reads
       0x4A44_010C in release 1.0 and 0x4A44_020C in release 1.1. Releases
       2.0 and 2.1 read 0x4A44_020C; in release 2.1 the version field can be
       changed in metal alone (section Release 2.1). Release 2.2 reads
       0x4A44_030C.
     - read; writes are ignored
   * - 0x3004
     - STATUS: bit 0 the core is in reset, bit 1 the crossing is being
       flushed after a fabric reset (power-on included), bits 31:2 zero
     - read; writes are ignored
   * - 0x3008
     - SATURATION (release 1.1 only; an unmapped address in release 1.0):
       bit 0 MAC0 saturated a write-back since the last read, bit 1 the same
       for MAC1, bits 31:2 zero
     - read, which clears the bits; writes are ignored
   * - 0x300C
     - RESERVED (release 2.2 only; an unmapped address before): bit 0 a
       packet with a reserved opcode in slot 0 (LS0) has left R since the
       last read, bits 1, 2 and 3 the same for slots 1 (LS1), 2 (MAC0) and
       3 (MAC1), bits 31:4 zero
     - read, which clears the bits; writes are ignored
   * - any other
     -
     - ERROR

ID and STATUS answer with no wait state. A memory access, and from release
1.1 a read of SATURATION (from release 2.2 also of RESERVED), crosses into
the core
clock domain and inserts wait states until it is done: at least six in
releases 1.0 and 1.1 (five in release 2.0, section Release 2.0 (133 MHz
grade)), when the core grants the memory at once. A frozen pipeline does not delay the grant,
but a deferred LS1 access takes precedence for one cycle, and the flush after
a fabric reset adds its own wait. Its order against
packets is free: a packet that reads a word that the bus writes at about the
same time may see either value. An ERROR response takes two cycles, with
``hreadyout`` low in the first and high in the second and ``hresp`` high in
both. No wait state comes before them, except for a memory access that the
core reset meets after its wait states have begun. Writes to ID and
STATUS, from release 1.1 to SATURATION and in release 2.2 to RESERVED, get a
zero-wait OKAY, also while the core is in reset. While ``hresetn`` is low, ``hreadyout`` is high
and ``hresp`` is OKAY, as AHB-Lite asks of a slave in reset.

SATURATION register (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software on the fabric side can learn whether a MAC unit saturated a
write-back during a block of work without watching ``pkt_flags`` in every
packet. Bit 0 belongs to MAC0 and bit 1 to MAC1. The register lives in the
core clock domain.

* A bit is set at the ``clk`` edge at which a packet leaves W with its MAC
  unit's saturation flag at 1. That is the edge at which ``pkt_flags`` bit 4
  (MAC0) or bit 5 (MAC1) is loaded with 1 (see Flags). It stays set until a
  read clears it.
* A read returns the bits and clears them at one ``clk`` edge, the edge at
  which the core side loads the word that the crossing carries back to the
  fabric. The read returns the bits as they were before that edge. A
  saturation at that same edge is not in the word, stays set, and shows in the
  next read.
* So every saturation is returned by exactly one read, with two exceptions
  below. A saturation whose packet leaves W before the read's address phase
  is in that read or an earlier one. One whose packet leaves W after the
  ``hclk`` edge that ends the read (``hreadyout`` high) is in a later read.
  One in between is in this read or the next, never in both and never in
  neither.
* The core reset clears both bits. The fabric reset leaves them as they are.
* A read that the core has taken when ``hresetn`` falls is completed in the
  core and clears the bits, but the fabric never receives its word (see Fabric
  reset). The saturations that it held are lost.
* A write to 0x3008 is ignored and ends with a zero-wait OKAY.

A read of SATURATION crosses into the core like a memory read. It inserts the
same wait states, ends with ERROR while the core is in reset, waits during the
flush after a fabric reset, and takes the memory grant with its one frozen
pipeline cycle. It enables no bank. A read of SATURATION and a bank access
are served in the order in which they reach the slave, one at a time, like any
two memory accesses.

For example, MAC0 saturates in packets that leave W at edges 100 and 140,
and a read of SATURATION clears at edge 120. The read returns 0x1, and the
next read returns 0x1 again. Had the second packet left W at edge 120 itself,
the result would be the same: the first read returns 0x1 and the second 0x1.
With no saturation after edge 100, the second read returns 0x0.

Memory enables
--------------

Each bank is enabled once for each access made to it, in the cycle that the
table gives, and in no other cycle.

.. list-table::
   :header-rows: 1

   * - Bank
     - Access
     - Cycle in which the bank is enabled
   * - data bank (word address bits 1:0)
     - LD or ST of LS0, or of LS1 on another bank than LS0
     - the cycle in which its packet leaves R
   * - data bank
     - LD or ST of LS1 on the bank of LS0
     - the frozen cycle after its packet leaves R
   * - coefficient bank k
     - dual multiply of MAC k with ysel = 0
     - the cycle in which its packet leaves R
   * - any bank
     - AHB read or write that ends with OKAY
     - its frozen cycle
   * - no bank
     - AHB read of SATURATION (from release 1.1) or of RESERVED (release 2.2)
     - none; the read still takes a frozen cycle

IN and OUT use the FIFOs and never a bank. Every enabled cycle is exactly one
read or one write, so the macros' write-through is never used. After the
second edge after ``rst_n`` falls, no bank is enabled until the third edge
after it rises. An access enabled in the cycle that ends at that second edge
is still made (section Core reset). These rules can be seen only at the macro
pins, not at the ports. The testbench checks them there in its RTL runs.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low. Either may be
asserted alone, at any time, and the other domain goes on working.

Core reset
~~~~~~~~~~

``rst_n`` is sampled by ``clk``, which must run during reset, and must stay
low for at least 16 ``clk`` cycles. Two edges after ``rst_n`` falls, every
memory enable of the core is off, and one edge later every core register is
cleared. So a reset never leaves a memory word half written: an access is
either made in full or not at all. The core leaves reset at the third edge
after ``rst_n`` rises.

While the core is in reset, ``pkt_ready``, ``s_axis_tready`` and
``m_axis_tvalid`` are low, so no transfer is lost. They are low from the
third edge after ``rst_n`` falls through the third edge after it rises, and
``pkt_ready`` and ``s_axis_tready`` are high from the fourth edge after
``rst_n`` rises when nothing holds them back. A packet presented in the
first cycle after ``rst_n`` rises waits and is accepted once ``pkt_ready``
rises. Packets and samples in flight when ``rst_n`` falls are lost, as are the
words in both FIFOs. A store whose packet leaves R at the second edge after
``rst_n`` falls, or earlier, is made, and none later is. The exception is
LS1's store of a bank conflict, which is made in the frozen cycle after its
packet leaves R, so it is lost when that cycle comes after the enables are
off.

.. list-table::
   :header-rows: 1

   * - State
     - After the core reset
     - Seen at the ports through
   * - ring banks, private banks, accumulators
     - zero
     - OUT, MOV and ALU operands
   * - load/store pointers (private registers)
     - zero
     - LD and ST addresses, OUT
   * - coefficient pointer c, base b, length l
     - zero
     - the coefficient word that a dual multiply reads
   * - ``pkt_flags``
     - zero
     - ``pkt_flags``
   * - SATURATION (release 1.1)
     - zero
     - AHB reads of 0x3008
   * - skid register, sample and result FIFOs
     - empty
     - ``pkt_ready``, ``s_axis_tready``, ``m_axis_tvalid``
   * - pipeline stages R to W, with the rotation that each carries
     - empty, rotation 0
     - nothing
   * - memories
     - unchanged
     - loads, AHB reads

The rotation of a stage is used only for the write-back of the packet in W.
The first packet after the reset takes its own rotation to W, so the reset
value of a stage's rotation never reaches the ring.

The fabric sees the core reset through a synchronizer, as STATUS bit 0. A
memory access that meets a core reset (it is presented while STATUS bit 0 is
set, or the core enters reset before it completes) ends with ERROR, or with
OKAY where the core raised its acknowledge before its reset and the fabric's
synchronizer takes it, the read with the right data and the write made. A
write that ends with ERROR may or may not have been made. A memory access
presented in the first cycles after ``rst_n`` rises may therefore end with
ERROR, until STATUS bit 0 clears about three ``clk`` and two ``hclk`` cycles
later. ID and STATUS accesses, and writes to SATURATION and RESERVED, are
never refused; a read of SATURATION or RESERVED is refused like a memory
access. The core reset clears RESERVED (release 2.2). The fabric needs the
16-cycle minimum of ``rst_n`` too, since it must drop a waiting request before
the core leaves reset. In releases 1.0 and 1.1 this holds for any ``hclk``
above about 30 MHz (release 2.0: above about 25 MHz, section Release 2.0 (133
MHz grade)).

Fabric reset
~~~~~~~~~~~~

``hresetn`` acts on the slave's own registers directly, and is released in
step with ``hclk`` as the bus defines, so a transfer may start in the first
cycle after it rises. A fabric reset drops a memory access that the core has
not yet taken. An access that the core has taken is always completed in the
core, so a write in flight when ``hresetn`` falls either takes place in full
or not at all.

After ``hresetn`` rises the slave flushes the crossing. It waits until the
core has finished any access that it took before the reset, and holds every
memory access with wait states until then (STATUS bit 1). A memory access
presented in the first cycle after ``hresetn`` rises therefore completes with
OKAY and the right data. For up to two ``hclk`` cycles after ``hresetn`` rises,
STATUS bit 0 reads 0 even if the core is in reset, and an access presented
then ends with ERROR once the core reset shows. The core, the streams and the packet port are not
affected by ``hresetn``, and neither are SATURATION (release 1.1) and RESERVED
(release 2.2). A read of either that the core has taken before ``hresetn``
falls still clears the bits in the core, and its word is thrown away with the
flush.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed and ``rst_n`` and
``hresetn`` reach the registers directly. With ``scan_en`` high every clock
gate is open and the flops form eight scan chains from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold the core domain and chain 7 the fabric
domain. Each chain shifts without inversion, so ``scan_out[i]`` repeats
``scan_in[i]`` delayed by the chain's flop count, and chains 0 to 6 are
balanced within one flop. ``clk`` and ``hclk`` come from the tester during
shift and may run in phase. In functional use both ``scan_en`` and
``test_mode`` are 0.

Release 2.0 (133 MHz grade)
---------------------------

Release 2.0 runs ``clk`` at 7.5 ns (133 MHz) instead of 8.695 ns (115 MHz).
``hclk`` stays at 20 ns. Everything else that this document gives is release
1.1's: the ports and pins, the AHB-Lite map, the function of packets,
registers, flags and streams, the frozen cycles of bus accesses and bank
conflicts, the data, the responses and the order of accesses. The ID register
reads 0x4A44_020C, as in release 1.1. Inside, each SRAM has its own bus
capture register and the bus read word is selected from them in the next
cycle, so a bus access takes as many ``clk`` cycles as in release 1.1.

Wait states
~~~~~~~~~~~

The core's part of a memory access is a fixed number of ``clk`` cycles, and
the fabric counts it in ``hclk`` cycles, so the wait states depend on the
``clk`` period and on the phase of ``hclk`` against ``clk``. With the grant at
once, the request rises at the ``hclk`` edge after the address phase, or, if
the previous access's acknowledge has not yet fallen, at the third ``hclk``
edge after it falls. The core's two-flop synchronizer takes it at the first
two ``clk`` edges after it, the core copies it at the third edge and grants
the memory at the fourth, and the acknowledge rises at the sixth edge for a
write and the seventh for a read, a read of SATURATION included. The fabric's
two-flop synchronizer takes the acknowledge at the first two ``hclk`` edges
after it, and ``hreadyout`` rises at the third. The fabric drops the request
at that edge, and the core drops the acknowledge at the third ``clk`` edge
after it. With d the time from the request to the first ``clk`` edge
(0 < d <= one ``clk`` period T), an access whose request rises at the ``hclk``
edge after its address phase has

    wait states = 4 + floor((d + N x T) / 20 ns), N = 5 for a write, 6 for a read.

An access whose address phase comes as the previous one ends therefore takes
one or two wait states more than the formula and the table give.

.. list-table::
   :header-rows: 1

   * - Access
     - ``clk`` 8.695 ns (releases 1.0 and 1.1)
     - ``clk`` 7.5 ns (release 2.0)
   * - write to a data or coefficient bank
     - 6 (6 to 6, mean 6.00)
     - 5 to 6, mean 5.67
   * - read of a data or coefficient bank
     - 6 to 7, mean 6.10
     - 6 (6 to 6, mean 6.00)
   * - read of SATURATION (releases 1.1 and 2.0)
     - 6 to 7, mean 6.10
     - 6 (6 to 6, mean 6.00)

The mean is over a uniform phase. At 8.695 ns a read takes 7 wait states when
d is 7.83 ns or more, in about one phase in ten. At 7.5 ns a write takes 5 when
d is below 2.5 ns, in one phase in three, and on an idle core a read never
takes 7. So a memory access takes at least five wait states in release 2.0,
against six in releases 1.0 and 1.1. A grant held back by a deferred LS1
access, and the flush after a fabric reset, add to these counts as in section
AHB-Lite slave; with a busy core a read at 7.5 ns may take 7 (below).

The table's figures come from ``make wait-states``, whose bench sweeps the
address phase across a whole ``clk`` period in 5 ps steps (1,739 phases at
8.695 ns on release 1.1's RTL, 1,500 at 7.5 ns on release 2.0's), with single
writes and reads of a data bank, of both coefficient banks and of SATURATION
on an idle core. It checks each access's count against the formula at its
phase, and the fewest, the most and the mean of each kind against the table.
Release 1.0 was not run: its bank access path through the crossing is the same
RTL as release 1.1's.

Wait states with a busy core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table above holds for an idle core. With packets running, the core may
withhold the grant from a copied request, and the wait states are bounded
from the stages of the crossing instead of given at each phase. Each stage is
one flop (see the plan, sections Fabric reset and the crossing, AHB memory
accesses, and Memory reads and the freeze hazard):

* the fabric raises the request at the ``hclk`` edge after the address phase,
  or, if the previous access's acknowledge has not yet fallen, at the third
  ``hclk`` edge after it falls;
* the core's two-flop synchronizer takes it at the first ``clk`` edge after it
  (0 < delay <= T) and the next; the core copies it at the third edge and
  grants the memory at the fourth, plus g edges while the grant is withheld;
* the acknowledge follows the grant after 2 ``clk`` edges for a write
  (waiting, acknowledge) and 3 for a read (capture, select, acknowledge with
  the read word), a read of SATURATION included;
* the fabric's two-flop synchronizer takes the acknowledge at the first two
  ``hclk`` edges after it, and ``hreadyout`` rises at the third;
* the fabric drops the request at that edge, and the core drops the
  acknowledge at the third ``clk`` edge after it.

So with C = 6 ``clk`` edges for a write and 7 for a read, counted from the first
``clk`` edge after the request, an edge at the same instant as a change seeing
the old value, and H = 20 ns:

    lower = 3 + floor((H + (C - 1) x T) / H)
    upper = 3 + floor((H + (C + G) x T) / H)

G is the longest grant delay. Only a deferred LS1 access withholds the grant,
for one cycle (section AHB-Lite slave); the deferred access is made in a
frozen cycle in which no packet leaves R, so no second deferral can come
before the grant, and G = 1. A pipeline that is frozen or holds a packet for
the streams does not withhold it, and the bus access's own frozen cycle is
the grant stage above. The flush after a fabric reset is not included, and
the bounds count from a request raised at the ``hclk`` edge after the address
phase. An access whose address phase comes as the previous one ends
therefore takes one or two wait states more than the bounds give.

.. list-table::
   :header-rows: 1

   * - Access
     - bound, ``clk`` 8.695 ns
     - busy sweep, release 1.1
     - bound, ``clk`` 7.5 ns
     - busy sweep, release 2.0
   * - write to a data or coefficient bank
     - 6 to 7
     - 6 to 7, mean 6.03
     - 5 to 6
     - 5 to 6, mean 5.76
   * - read of a bank or of SATURATION
     - 6 to 7
     - 6 to 7, mean 6.34
     - 6 to 7
     - 6 to 6, mean 6.00

A withheld grant adds one ``clk`` period, which the rounding to ``hclk`` often
absorbs. At 8.695 ns a read whose grant was withheld always takes 7 and a
write 6 or 7. At 7.5 ns a write whose grant was withheld takes 6, and a read
takes 7 only when its request meets a ``clk`` edge (d = T); the sweep below
met that phase on reads without a withheld grant, so its most is 6, while a
run of the same bench at 100 ps steps met it on two reads with one, at 7
wait states.

The figures come from ``make wait-states`` (RTL of commit c034fcb): beside the
idle sweep, a second bench sweeps the same seven kinds of access over a whole
``clk`` period in 5 ps steps (5,217 writes and 6,956 reads at 8.695 ns on
release 1.1's RTL, 4,500 and 6,000 at 7.5 ns on release 2.0's) while packets
flow back to back: stores and loads to the data banks, nine packets in twenty
with LS0 and LS1 in one bank so that LS1 is deferred, dual multiplies that read
both coefficient banks, INs and OUTs, with the sample and result streams
running with random gaps. The grant of 1,425 writes and 1,860 reads at
8.695 ns, and of 1,238 and 1,597 at 7.5 ns, was withheld by a deferral. The
bench checks each access's count against the bounds, never against the
formula above, and measures each stage on the slave's request, copy, grant
and acknowledge flops; a grant withheld for any reason but a deferral, or for
more than one cycle, fails. ``make wait-states-selftest`` shows the checks
fail on bounds without the grant delay, on a sweep with no packets, and on a
copy of the RTL whose grant also waits out the deferred cycle.

The stage counts are read from the RTL and from the plan's description of the
same crossing, so the bounds do not test that description itself; and since
they hold at every phase, a count inside them may still differ from the
formula at its phase, which the idle sweep checks.

Core reset minimum
~~~~~~~~~~~~~~~~~~

The fabric drops a waiting request at the third ``hclk`` edge after the core
reset falls inside the block: two edges for its synchronizer and one to act on
it. The core's request synchronizer is held in reset with the core, and
samples the request first at the ``clk`` edge after the core leaves reset. The
core reset lasts as many ``clk`` cycles as ``rst_n`` is sampled low, which for
an asynchronous ``rst_n`` held for the 16-cycle minimum may be 15. The request
is therefore dropped in time when three ``hclk`` periods are shorter than 16
``clk`` periods, less the synchronizers' setup windows. At 7.5 ns that holds
for any ``hclk`` above about 25 MHz (40 ns). The same count at 8.695 ns gives
about 21.6 MHz, so the 30 MHz stated for releases 1.0 and 1.1 (section Core
reset) holds with margin.

Release 2.1 (spare cells)
-------------------------

Release 2.1 is release 2.0 with spare cells and a metal-programmable version
field in its base layers. Everything that this document gives for release 2.0
holds for it unchanged: ports, pins, timing at ``clk`` 7.5 ns, the AHB-Lite
map, the wait states and every function. The ID register reads 0x4A44_020C.
Its version field, bits 15:8, now comes from eight pairs of constant cells, a
tie-high and a tie-low for each bit with the bit wired to one of them, so that
a later release can set another version by a change in metal alone; its value
is unchanged.

Release 2.2 (reserved-opcode status)
------------------------------------

Release 2.2 is release 2.1 with the RESERVED register at 0x300C, and the ID
register reads 0x4A44_030C. Up to release 2.1 a reserved opcode executes as
NOP and leaves no trace, so a program built for another encoding, or a
corrupted program word, runs on silently. Release 2.2 keeps the NOP and
records each such slot, so that software can read RESERVED after a block of
work. Everything else that this document gives for release 2.1 holds
unchanged: ports, pins, timing at ``clk`` 7.5 ns, the AHB-Lite map but for
0x300C, the wait states and every function.

RESERVED register
~~~~~~~~~~~~~~~~~

Bit s belongs to slot s: bit 0 LS0, bit 1 LS1, bit 2 MAC0, bit 3 MAC1. The
register lives in the core clock domain.

* A slot's opcode (bits 23:19) is reserved from 0x09 to 0x1F in a load/store
  slot and from 0x0A to 0x0F in an ALU/MAC slot; 0x10 to 0x1F in an ALU/MAC
  slot are the dual multiplies. The opcode field alone decides. A reserved
  register index or a reserved field of a defined opcode keeps its effect
  (section Registers) and sets nothing.
* A bit is set at the ``clk`` edge at which a packet leaves R with a reserved
  opcode in its slot, that is, the edge at which the packet in the port
  register moves on. Each packet is counted once: a packet held in R by the
  streams, the frozen cycle of a bank conflict or of a bus access, a packet
  waiting in the skid register and a gap in ``pkt_valid`` neither repeat nor
  drop a count, and an empty cycle counts nothing. The bit stays set until a
  read clears it.
* A read returns the bits and clears them at one ``clk`` edge, the edge at
  which the core side loads the word that the crossing carries back to the
  fabric, as for SATURATION. The read returns the bits as they were before
  that edge. A packet that leaves R at that same edge is not in the word, its
  bit stays set, and it shows in the next read.
* So every reserved slot is returned by exactly one read, but for the flush
  below. One whose packet leaves R before the read's address phase is in that
  read or an earlier one, one that leaves R after the ``hclk`` edge that ends
  the read is in a later read, and one in between is in this read or the
  next, never in both and never in neither.
* The core reset clears the register. The fabric reset leaves it as it is. A
  read that the core has taken when ``hresetn`` falls is completed in the core
  and clears the bits, but its word is thrown away with the flush, and the
  bits that it held are lost (section Fabric reset).
* A write to 0x300C is ignored and ends with a zero-wait OKAY. 0x3010 and
  every other unmapped address still end with ERROR.

A read of RESERVED crosses into the core like a read of SATURATION. It
inserts the same wait states as a memory read (sections Wait states and
Wait states with a busy core), ends with
ERROR while the core is in reset, waits during the flush after a fabric reset,
and takes the memory grant with its one frozen pipeline cycle. It enables no
bank. Reads of SATURATION and RESERVED are served in the order in which they
reach the slave, one at a time, and neither reads nor clears the other's bits.

For example, packets with opcode 0x0B in slot 2 leave R at edges 200 and 240,
and a read of RESERVED clears at edge 220. The read returns 0x4 and the next
read 0x4 again. Had the second packet left R at edge 220 itself, the first
read would return 0x4, and the second 0x4 as well. A packet with 0x10 in slot
2 (a dual multiply) or 0x09 in slot 2 (MOV) sets nothing, and 0x09 in slot 0
sets bit 0.

Scan chains
~~~~~~~~~~~

The four RESERVED flops join four of the core chains, one each, so chains 0
to 6 are still balanced within one flop: chains 3, 4, 5 and 6 hold 747 flops,
chains 0, 1 and 2 hold 746, and chain 7 holds 100.

Release 3.0 (compact derivative)
--------------------------------

Release 3.0 is release 2.2's function on a smaller outline, laid out anew.
Everything that this document gives for release 2.2 holds for it unchanged:
ports, the pin order, timing at ``clk`` 7.5 ns, the AHB-Lite map with
SATURATION at 0x3008 and RESERVED at 0x300C, the wait states and every
function. The ID register reads 0x4A44_030C. What changes is physical.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,488.00 x 929.88 µm (release 2.2: 1,551.36 x 971.46 µm). The
288 signal pins stay on the north edge in the same order, on Metal2 and
Metal4 alternately, the first on Metal2, at a pitch of 4.80 µm. Counting
the pins from 0 in the pin order, pin k is centred at x = 55.20 + 4.80 k
µm on the north edge (release 2.2: 86.88 + 4.80 k µm), so every pin moves
31.68 µm west and the top level changes its floorplan, not its pin order.
For example ``clk`` is at x = 391.20 µm and ``hclk`` at 919.20 µm.

Scan chains
~~~~~~~~~~~

The eight chains are rebuilt by location. Chains 0 to 6 hold 746 or 747
flops each, within one flop of each other, and chain 7 holds the 100 flops
of ``hclk``. The RESERVED flops are ordinary scan flops now, so no chain
takes a spliced spare, and the 138 spare flops are on no chain.

Spare regions
~~~~~~~~~~~~~

A later change in metal finds spare cells in 69 islands, as in release
2.1. Each island's clock gate takes its clock from one of nine regional
clock gates (eight on ``clk``, one on ``hclk``), whose enable is tied low
through a tie-low with a tie-high abutted beside it, so every spare branch
is still and costs no idle power. A change that takes a spare flop opens
its region: it moves the regional gate's GATE wire from the tie-low to the
tie-high (or to a logic net that enables the region), and then drives the
island gate's enable as in release 2.1. Opening one region adds about 0.1
mW at idle. Both gates' test enables are on ``scan_en``, so in scan shift
the spare flops are clocked, with D and SCD tied low, and hold 0.
