Interface
=========

FPRS is seen by the core through six interfaces: dispatch from rename, two
operand ports and two result ports facing the add and multiply pipes, load
return, the AXI4-Lite control port, and clock, reset and scan. The ports and
registers are listed below, with the outcome wherever two requests can meet
on one address or resource. Cycle-level behaviour behind the ports is
defined in the specification.

All outputs are driven straight from registers, through buffers only. All
inputs are registered on entry, except the resets, which go to their
synchronizers, and ``axi_clk_en``, whose register is the latch of the AXI
clock gate (specification, Clocks). An input register may have its enable
(the hold) or the quiet-state clear in front of it, and ``disp_valid`` also
reaches ``disp_ready`` through one gate (specification, Dispatch).

Operand format
--------------

An operand is 82 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 81:80
     - x87 tag (00 valid, 01 zero, 10 special, 11 empty)
   * - 79
     - sign
   * - 78:64
     - exponent
   * - 63:0
     - significand, bit 63 the explicit integer bit

The operand class is formed by the block from the operand it forwards.

.. list-table::
   :header-rows: 1

   * - class
     - name
     - operand
   * - 0
     - zero
     - tag not 11, exponent 0, significand 0
   * - 1
     - normal
     - tag not 11, exponent 1 to 7FFE, bit 63 set
   * - 2
     - denormal
     - tag not 11, exponent 0, significand not 0
   * - 3
     - unsupported
     - tag not 11, and exponent 1 to 7FFE with bit 63 clear, or exponent 7FFF with bit 63 clear
   * - 4
     - infinity
     - tag not 11, exponent 7FFF, bits 63:0 = 8000_0000_0000_0000
   * - 5
     - quiet NaN
     - tag not 11, exponent 7FFF, bits 63 and 62 set
   * - 6
     - signalling NaN
     - tag not 11, exponent 7FFF, bit 63 set, bit 62 clear, bits 61:0 not 0
   * - 7
     - empty
     - tag 11, whatever the other bits

The class is computed from the bits alone and does not change the operand.

Opcode
------

The opcode is eight bits and is carried to the operand port unchanged. Bit 7
selects the pipe: 0 for the add pipe, 1 for the multiply pipe. The block
reads no other opcode bit.

Ports
-----

Dispatch, on the north edge:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``disp_valid``
     - 1
     - in
     - a micro-op is presented
   * - ``disp_ready``
     - 1
     - out
     - the block accepts the presented micro-op at the end of this cycle
   * - ``disp_opcode``
     - 8
     - in
     - opcode
   * - ``disp_dst_valid``
     - 1
     - in
     - the micro-op writes a destination
   * - ``disp_dst_tag``
     - 7
     - in
     - destination physical tag
   * - ``disp_src1_tag``, ``disp_src2_tag``
     - 7 each
     - in
     - source physical tags
   * - ``disp_src1_ready``, ``disp_src2_ready``
     - 1 each
     - in
     - the source's value is given in ``disp_srcN_data``
   * - ``disp_src1_data``, ``disp_src2_data``
     - 82 each
     - in
     - source operand, read only when its ready bit is set
   * - ``disp_pc``
     - 2
     - in
     - precision control
   * - ``disp_rc``
     - 2
     - in
     - rounding control

A transfer takes place at the end of each cycle in which ``disp_valid`` and
``disp_ready`` are both high. Until then rename may lower ``disp_valid`` or
present another micro-op. A micro-op with fewer than two sources is
presented with the unused source ready and its data zero.

Operand ports, on the east edge, one for each pipe (``add_`` and ``mul_``):

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``P_iss_valid``
     - 1
     - out
     - a micro-op and its operands are presented
   * - ``P_iss_opcode``
     - 8
     - out
     - opcode
   * - ``P_iss_dst_valid``, ``P_iss_dst_tag``
     - 1, 7
     - out
     - destination
   * - ``P_iss_pc``, ``P_iss_rc``
     - 2, 2
     - out
     - precision and rounding control
   * - ``P_iss_src1_data``, ``P_iss_src2_data``
     - 82 each
     - out
     - operands
   * - ``P_iss_src1_class``, ``P_iss_src2_class``
     - 3 each
     - out
     - operand classes
   * - ``P_iss_latency``
     - 4
     - out
     - the pipe's latency in effect, 2 to 8; changes only while the pipe is empty or at a core reset

The pipe takes the micro-op at the end of a cycle in which ``P_iss_valid`` is
high and ``pipe_hold`` is low, and presents its result ``P_iss_latency``
unheld cycles later. There is no ready signal. ``P_iss_latency`` is valid in
every cycle, whatever ``P_iss_valid``.

Result ports, on the east edge:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``P_res_valid``
     - 1
     - in
     - a result is presented
   * - ``P_res_tag``
     - 7
     - in
     - its destination tag
   * - ``P_res_data``
     - 82
     - in
     - the result
   * - ``pipe_hold``
     - 1
     - out
     - both pipes stand still at the end of this cycle

Load return, on the west edge:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``ld_wake_valid``, ``ld_wake_tag``
     - 1, 7
     - in
     - a load's data will be presented three unheld cycles later
   * - ``ld_valid``, ``ld_tag``, ``ld_data``
     - 1, 7, 82
     - in
     - load data
   * - ``ld_hold``
     - 1
     - out
     - the load unit stands still at the end of this cycle

AXI4-Lite, on the south edge, clocked by ``axi_clk``: ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``, with their
usual AXI4-Lite meaning. The protection inputs are not used.

Clock, reset and scan, on the south edge:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock, 900 MHz
   * - ``axi_clk_en``
     - 1
     - in
     - enables the next edge of ``axi_clk``, high in every second core cycle
   * - ``rst_n``
     - 1
     - in
     - core-domain reset, asynchronous, active low
   * - ``axi_rst_n``
     - 1
     - in
     - AXI4-Lite reset, asynchronous, active low
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional mode; high, it opens the AXI clock gate and holds the SRAM enables low
   * - ``scan_in``
     - 16
     - in
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - scan chain outputs

Registers
---------

The control port decodes address bits 11:2 and ignores bits 1:0. All
registers are 32 bits. Reads of an unmapped address return zero with SLVERR.
Writes to an unmapped address or a read-only register change nothing and are
answered with SLVERR. All other accesses are answered with OKAY. A write
changes only the bytes whose ``WSTRB`` bit is set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4650_5253
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - ``ENTRIES``
     - bits 7:0 the number of station entries, other bits zero
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 counting enabled; bit 1 clear, write 1 to set every counter to zero, reads as 0; other bits read as 0
   * - 0x010
     - ``ADD_LATENCY``
     - RW
     - 0x0000_0404
     - bits 3:0 add latency in effect (read only), bits 11:8 latency last written, bit 16 change pending (read only)
   * - 0x014
     - ``MUL_LATENCY``
     - RW
     - 0x0000_0505
     - as ``ADD_LATENCY``, for the multiply pipe
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - bits 6:0 entries allocated, bit 8 dispatch register holds a micro-op, bit 9 hold high in this cycle, bit 16 add latency change pending, bit 17 multiply latency change pending, bit 24 a counter has stopped (release 1.6)
   * - 0x020
     - ``CYCLES``
     - RW
     - 0
     - cycles in which the core logic is out of reset
   * - 0x024
     - ``ACCEPTED``
     - RW
     - 0
     - micro-ops accepted on the dispatch port
   * - 0x028
     - ``ISSUED_ADD``
     - RW
     - 0
     - grants to the add pipe
   * - 0x02C
     - ``ISSUED_MUL``
     - RW
     - 0
     - grants to the multiply pipe
   * - 0x030
     - ``CAPTURES``
     - RW
     - 0
     - capture writes
   * - 0x034
     - ``HOLD_CYCLES``
     - RW
     - 0
     - cycles with the hold high
   * - 0x038
     - ``DISPATCH_STALLS``
     - RW
     - 0
     - cycles in which the core logic is out of reset and ``disp_valid`` is high while ``disp_ready`` is low

A latency write takes its value from ``WDATA`` bits 3:0 and needs ``WSTRB``
bit 0. Without that bit the write changes nothing and is answered with OKAY,
whatever the data. With it, a value outside 2 to 8 is answered with SLVERR and
changes nothing. Bits 11:8 and 16 of a latency register are not written by
software. A write of ``CONTROL`` without ``WSTRB`` bit 0 changes nothing.

The counters are 32-bit counts that stop at 0xFFFF_FFFF. A counter that
holds 0xFFFF_FFFF keeps that value when its event occurs, and counts again
once a write or a clear has set it below the limit. Release 1.1 wrapped the
counters to zero. Up to five can advance in one cycle. ``CYCLES`` and
``DISPATCH_STALLS`` count in the stop, quiet and run states of the core reset
sequencer, not in its reset state. A write to a counter with some ``WSTRB``
bits set replaces those bytes with the written ones. The other bytes keep the
value the counter had before the write, and that cycle's count is lost. A
write with ``WSTRB`` zero changes nothing, and the counter counts as usual.

``STATUS`` bit 24 tells software that a count has stopped. It is set at the
end of every cycle in which any counter reads 0xFFFF_FFFF, the value that a
read of the counter in that cycle returns, whether the counter counted up to
it or software wrote it, and whether counting is enabled or not. It stays
set until a core reset or a clear (a ``CONTROL`` write with bit 1 set and
``WSTRB`` bit 0) clears it, and a clear or a core reset in the same cycle as
a set leaves it clear. A write that takes a counter below the limit leaves the flag set, and
an AXI reset alone leaves it as it is. The flag is a register, so a read of
``STATUS`` in the first cycle in which a counter reads 0xFFFF_FFFF returns the
flag as it was, and a read in the next cycle returns 1. Releases 1.1 to 1.5
read bit 24 as 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - capture write and entry write in one cycle
     - the capture write wins; the micro-op stays in the dispatch register and ``disp_ready`` is low unless the dispatch register is empty
   * - hold and any interface
     - no micro-op is accepted, no micro-op is taken by a pipe, no result or load is taken, no load announcement is taken; the control port runs on
   * - read and write of one register handshaken in one cycle
     - the write is performed first; the read returns the new value
   * - write of a counter in a cycle in which it counts
     - the written value wins; that cycle's count is lost
   * - clear and count in one cycle
     - the counter is zero; that cycle's count is lost
   * - write of ``CONTROL`` that changes the count enable, in a cycle with events
     - the write takes effect at the end of its cycle, so the events of that cycle count when the write clears the enable and do not when it sets it
   * - event of a counter at 0xFFFF_FFFF
     - the counter keeps 0xFFFF_FFFF
   * - write of a counter at 0xFFFF_FFFF
     - the bytes with their ``WSTRB`` bit set are replaced and the others stay 0xFF. The counter counts on from the new value unless that is 0xFFFF_FFFF
   * - clear while counters are at 0xFFFF_FFFF
     - every counter is zero and counts again from the next cycle
   * - read, or write with some ``WSTRB`` bits clear, in the cycle after an event that took the counter to 0xFFFF_FFFF or found it there
     - the read returns 0xFFFF_FFFF, and the bytes that the write keeps are 0xFF
   * - a counter reads 0xFFFF_FFFF, no clear in that cycle
     - ``STATUS`` bit 24 is set at the end of the cycle, whether the counter counted or was written there
   * - clear in a cycle in which a counter reads 0xFFFF_FFFF
     - the counters are zero and ``STATUS`` bit 24 is clear
   * - write of 0xFFFF_FFFF to a counter
     - the counter reads 0xFFFF_FFFF from the next cycle, and ``STATUS`` bit 24 is set at the end of that cycle
   * - write that takes a counter below the limit while ``STATUS`` bit 24 is set
     - the flag stays set
   * - read of ``STATUS`` in the first cycle in which a counter reads 0xFFFF_FFFF
     - bit 24 returns the flag as it was before that cycle; a read in the next cycle returns 1
   * - core reset while ``STATUS`` bit 24 is set
     - the flag is reset with the counters, at the end of the first cycle of the sequencer's reset state, and reads 0 from the next
   * - AXI reset alone while ``STATUS`` bit 24 is set
     - the flag keeps its value
   * - latency write while the pipe is busy
     - grants to the pipe stop; the new value takes effect once the pipe has drained (specification, Configuration changes)
   * - latency write while a change is pending
     - the new value replaces the pending one
   * - two sources of one micro-op wait for one tag
     - both wake together; if late, each is captured in its own cycle
   * - two broadcasts of one tag in one cycle
     - add wins over multiply, multiply over load (rename never does this)
   * - access during a core reset
     - the ready outputs are low; a request received before the stop is held and performed once the core runs
   * - access during an AXI reset
     - the ready outputs are low; nothing is accepted
   * - access in the first cycle after a reset ends
     - dispatch: ``disp_ready`` rises in the first cycle of the run state and a micro-op can be accepted in it; control port: the ready outputs rise at the first ``axi_clk`` edge that starts a cycle of the AXI sequencer's run state and ends a core cycle of the core sequencer's run state, and a handshake in the ``axi_clk`` cycle that this edge starts is performed normally
