Microarchitecture
=================

Every unit below is one Verilog module with the ports listed. Streams use
valid and ready: a transfer takes place on a rising edge where both are
high, valid never waits for ready, and data holds while valid is high and
ready low. Resets are active high and synchronous to the port's clock
(already synchronized by ``reset_ctrl``). Bit vectors put the first field in
the table in the most significant bits.

Library (rtl/lib)
-----------------

============ ===============================================================
Module       Use
============ ===============================================================
sync_bit     two-flop level synchronizer (``STAGES`` parameter)
reset_sync   reset with asynchronous assert and synchronous release, or with
             the assert also on the clock (``SYNC_ASSERT``)
pulse_sync   toggle synchronizer for single-cycle events
gray_sync    Gray-coded counter value into another domain
cdc_fifo     dual-clock FIFO with Gray pointers, cleared from both sides
============ ===============================================================

``cdc_fifo`` resets each side with the OR of both sides' resets, asserted
asynchronously and released into that side's clock, so a reset on either
side clears both pointers before the other side can see a pointer jump, and
neither port is ready until both sides are out of reset. A side whose users
are not reset with the other side (``WR_SYNC_CLEAR``, ``RD_SYNC_CLEAR``)
takes that side's reset at the next edge of its own clock, and its own reset
at once, as a synchronous clear, so its users see its flags change at one
edge. It is held before a pointer value torn by the other side's clear
leaves the two-stage synchronizer.

Partition units
---------------

``rx_line`` (one per feed line, in rtl/rx)

================== === ====== ============================================
Port               Dir Width  Meaning
================== === ====== ============================================
rx_clk             in  1      PHY receive clock after its clock buffer
rx_rst             in  1      receive domain reset
rgmii_rxd          in  4      pad inputs, captured with IDDRX1F inside
rgmii_rx_ctl       in  1      pad input
time_gray          in  32     time base, Gray code, clk_tx domain
clk_core, core_rst in  1
msg_valid          out 1      core domain stream
msg_ready          in  1
msg_data           out 256    message bytes 0 to 31, byte 0 in bits 255:248
msg_time           out 32     arrival time
line_up            out 1      enabled, clock alive and out of reset
reg_*              --  --     register slave, core domain
================== === ====== ============================================

Parameters ``DEFAULT_DST_MAC`` (48), ``DEFAULT_DST_IP`` (32) and
``DEFAULT_DST_PORT`` (16) give the reset values of the filter registers.

``arbiter`` (rtl/core): two message streams in (``a_*``, ``b_*`` with
valid, ready, data, time and line up), one stream out (``fwd_valid``,
``fwd_ready``, ``fwd_data`` 256, ``fwd_time`` 32, ``fwd_epoch`` 16),
``epoch`` 16 out, register slave.

``decoder`` (rtl/core): ``fwd_*`` in, ``op_valid``, ``op_ready``,
``op_data`` (166 bits, the operation of the specification) out, register
slave.

``cache_unit`` (rtl/core): directory, miss entries, park queues, level cache
and book update.

================== === ====== ============================================
Port               Dir Width  Meaning
================== === ====== ============================================
time_bit12         in  1      bit 12 of the binary time base, clk_tx domain
era                out 2      era ``R``, for the era notes of the spill engine
op_valid/ready     in  1      operations from the decoder
op_data            in  166
book_req           in  1      one-cycle request for a host book read
book_series        in  16
book_busy          out 1      a book read is queued or in flight
book_done          out 1      one-cycle strobe, buffer updated
book_record        out 576    record as read, word 15 in bits 575:540
book_stale         out 1
book_clock         out 30     ``U`` of the book read's slot
miss_valid/ready   out 1      miss request to the spill engine
miss_mshr          out 3      miss entry
miss_series        out 16     series to refill
miss_victim_dirty  out 1      a dirty victim comes with the request
miss_victim_series out 16
miss_victim_record out 576
fill_valid/ready   in  1      refill landing
fill_mshr          in  3
fill_record        in  576
fill_current       in  1      the refill's era note is current
delta_valid/ready  out 1      deltas to the builder
delta_data         out 185    internal delta of the specification
reg_*              --  --     register slave
================== === ====== ============================================

Record vectors put word ``w`` in bits ``36w + 35`` to ``36w``.

``spill_unit`` (rtl/spill): the spill engine in the core domain, the SRAM
controller in the SRAM domain and the FIFOs between them.

================== === ====== ============================================
Port               Dir Width  Meaning
================== === ====== ============================================
clk_core, core_rst in  1
clk_sram, sram_rst in  1
clk_sram_rd        in  1      clock forwarded to the SRAM, 225 degrees after
                              clk_sram; every pad register runs on clk_sram
era                in  2      as at cache_unit
miss_*, fill_*     --  --     as at cache_unit
sram_clk           out 1      forwarded clock pad output (ODDRX1F inside)
sram_a             out 20
sram_dq_o          out 36     data out, pad side
sram_dq_oe         out 36     output enable per bit, pad side
sram_dq_i          in  36     data in, pad side
sram_bw_n          out 4
sram_we_n          out 1
sram_ce_n          out 1
sram_oe_n          out 1
sram_adv_ld_n      out 1
sram_cke_n         out 1
sram_zz            out 1
reg_*              --  --     register slave, core domain
================== === ====== ============================================

``tx_port`` (rtl/tx): delta builder and dual-clock delta queue of 256
entries in the core domain, transmit MAC and RGMII output in the transmit
domain.

================== === ====== ============================================
Port               Dir Width  Meaning
================== === ====== ============================================
clk_core, core_rst in  1
delta_valid/ready  in  1
delta_data         in  185
epoch              in  16     partition epoch, core domain
clk_tx, tx_rst     in  1
time_now           in  32     time base, clk_tx domain, binary
rgmii_txc          out 1      pad outputs (ODDRX1F inside)
rgmii_txd          out 4
rgmii_tx_ctl       out 1
reg_*              --  --     register slave, core domain
================== === ====== ============================================

Register slave
--------------

Each unit decodes a block of 64 words in the core domain. The partition
raises ``reg_req`` only for the eight blocks at offsets 0x000 to 0x1FF. A
read of a higher offset is answered with zero and a write to one changes
nothing.

========== === ===== =====================================================
Port       Dir Width Meaning
========== === ===== =====================================================
reg_req    in  1     one-cycle strobe for this unit
reg_we     in  1     write when set
reg_addr   in  6     word offset inside the block
reg_wdata  in  32
reg_rdata  out 32    registered, valid the cycle after ``reg_req``
========== === ===== =====================================================
