Rubab-EMT interface
===================

This document gives what you see at the ports and registers of ``emt_top`` and
``emt_tile``, and the outcome wherever two requests can meet on one address or
resource. The function behind them is in :doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, active low
   * - ``aclk``
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, 1,818 ps, divided from ``clk``
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - south
     - AXI reset, active low
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - west
     - a key is presented in this cycle
   * - ``key_data``
     - in
     - 104
     - ``clk``
     - west
     - the key
   * - ``key_tag``
     - in
     - 12
     - ``clk``
     - west
     - carried unchanged to ``res_tag``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - a result is presented in this cycle
   * - ``res_tag``
     - out
     - 12
     - ``clk``
     - east
     - the key's tag
   * - ``res_hit``
     - out
     - 1
     - ``clk``
     - east
     - the key is in the table
   * - ``res_action``
     - out
     - 15
     - ``clk``
     - east
     - the action index of the hit, else 0
   * - ``res_occupancy``
     - out
     - 7
     - ``clk``
     - east
     - occupied candidate slots, 0 to 64
   * - ``res_ecc_error``
     - out
     - 1
     - ``clk``
     - east
     - some candidate slot was uncorrectable
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``aclk``
     - south
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``aclk``
     - south
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``aclk``
     - south
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``aclk``
     - south
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``aclk``
     - south
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - shift clock
     - south
     - chains 0 to 7 on ``clk``, chain 8 on ``aclk``

A key taken at rising edge ``t`` of ``clk`` (``key_valid`` high) has its
result registered at edge ``t + 49``, so the receiver samples it at edge
``t + 50``. Every ``res_`` field other than
``res_valid`` is 0 in a cycle in which ``res_valid`` is low. There is no flow
control on either port.

``aclk`` rises within 20 ps of every second rising edge of ``clk`` at the
ports. ``rst_n`` and ``aresetn`` are sampled at rising edges of their own
clocks. ``rst_n`` changes only within 180 ps after a rising edge of ``aclk``,
and ``aresetn`` within 910 ps, as the other AXI4-Lite inputs do
(:doc:`integration`, "Resets").

AXI4-Lite slave
---------------

The slave handles one write and one read at a time, and a read and a write may
be in progress together. A write is accepted when both ``axi_awvalid`` and
``axi_wvalid`` are high: ``axi_awready`` and ``axi_wready`` are then high
together for one cycle, and ``axi_bvalid`` follows in the next cycle and stays
high until ``axi_bready``. A read is accepted with ``axi_arready`` high for one
cycle, and ``axi_rvalid`` follows in the next cycle and stays high until
``axi_rready``. No new transfer of a kind is accepted while its response is
waiting. As AXI requires, the master holds the address, data and strobes
from the rise of valid until the handshake. ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` are 0 while their valid
is low. The responses are OKAY (0) and SLVERR (2). The low two address bits
are ignored.

The slave raises a ready one ``aclk`` cycle after it samples the valids, so
a transfer is accepted at the second ``aclk`` edge that samples them high. No
ready is high at an ``aclk`` edge that samples ``rst_n`` low. During an AXI
reset the master keeps its valids low (AXI4, A3.1.2), so no transfer is
accepted at an edge that samples ``aresetn`` low. A
transfer that waits through a core reset alone is accepted at the ``aclk``
edge after the first one that samples both resets high. A response waiting
when an AXI reset is first sampled is dropped at that edge, so
``axi_bvalid`` and ``axi_rvalid`` are low during an AXI reset. A response
waiting when a core reset starts is kept until it is taken. Two writes are
accepted at least three ``aclk`` edges apart.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - read
     - 0x454D5401
   * - 0x004
     - ``CTRL``
     - write
     - bits 1:0 command: 1 insert, 2 delete, 3 BIST; 0 does nothing; reads 0
   * - 0x008
     - ``STATUS``
     - read
     - bit 0 busy, bit 1 engine ready, bits 7:4 result, bits 11:8 moves of the last insert.
       While busy the result is the previous command's, and 8 from the core
       reset on for a command that the reset aborts. The moves keep their
       value through every other command, an aborted insert too, and are 0
       after an insert that ends "full"
   * - 0x00C
     - ``CYCLES``
     - read
     - bits 15:0 core cycles of the last finished command, from its hand-over
       to its result, modulo 65,536. The count stays while a command runs
   * - 0x010 to 0x01C
     - ``KEY0`` to ``KEY3``
     - read, write
     - key bits 31:0, 63:32, 95:64 and 103:96 (``KEY3`` bits 7:0)
   * - 0x020
     - ``ACTION``
     - read, write
     - bits 14:0 action index
   * - 0x024
     - ``BIST_FAIL``
     - read
     - bit ``4 * stage + bank`` set if that bank failed the last BIST
   * - 0x028
     - ``ERR_LOG``
     - read, write 1 to clear
     - bit 0 valid, bits 14:1 location of the last uncorrectable slot seen by the engine, bits 31:16 count (saturating).
       A write with ``axi_wstrb[0]`` set and bit 0 of ``axi_wdata`` set clears all three fields.

Unused register bits read 0. Byte strobes apply to the writable registers, and
``CTRL`` starts a command only if ``axi_wstrb[0]`` is set.

Log clear. A write to 0x028 always answers OKAY, busy or not.
It clears the log if and only if ``axi_wstrb[0]`` and bit 0 of ``axi_wdata``
are both set; every other bit and strobe is ignored, and a write with either
of those two bits clear changes nothing. In release 1.0, where only a core
reset cleared the log, a write to 0x028 answers SLVERR. The log clear crosses to
``clk`` and acts on the log once, one ``clk`` cycle after the write is
accepted; the specification, section "Error log", gives its timing against the
engine's own logging. Reads of ``ERR_LOG`` are one sample behind: a read
accepted at the ``aclk`` edge of ``clk`` edge ``r`` returns the log as it stood
after ``clk`` edge ``r - 3``. So a read accepted at the log clear's own edge or
at the next ``aclk`` edge returns the log before the clear, and every read
accepted two ``aclk`` edges after it or later, as every read issued once the
write response has arrived is, returns the cleared log with any slot logged
since.

.. list-table:: Results
   :header-rows: 1

   * - Code
     - Result
   * - 0
     - none (no command has ended since the AXI reset)
   * - 1
     - inserted
   * - 2
     - updated (the key was present; its action is rewritten)
   * - 3
     - deleted
   * - 4
     - not found (delete)
   * - 5
     - full (the insert found no free slot within eight moves; table unchanged)
   * - 6
     - BIST pass
   * - 7
     - BIST fail
   * - 8
     - aborted by a core reset

The slave answers SLVERR, and changes nothing, for:

* a write of a nonzero command to ``CTRL`` while busy;
* a write to ``KEY0`` to ``KEY3`` or ``ACTION`` while busy;
* a write to a read-only register (``ID``, ``STATUS``, ``CYCLES``,
  ``BIST_FAIL``), and any access to an unused
  address.

Busy is set from the acceptance of a start to the result, and also while the
engine is working on a command that the slave no longer tracks, and whenever
``engine_ready`` is low. The slave hands an accepted start to the engine at the
next ``clk`` edge, so an AXI reset after the acceptance never stops the
command. The key and action are taken by the engine at the hand-over, so
software may write the next ones once busy has cleared.

An AXI reset sets ``KEY0`` to ``KEY3``, ``ACTION``, ``CYCLES`` and the result
and moves of ``STATUS`` to 0, the result to none also for a command that a
core reset aborted, in either order. ``BIST_FAIL`` and ``ERR_LOG`` keep their
values.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - start while busy, from a command, the bank clear after a core reset, or an untracked command
     - SLVERR, nothing changes
   * - a read of ``STATUS`` in the cycle a start is accepted
     - shows the state before the start
   * - a read and a write of one register accepted in one cycle
     - the read returns the old value
   * - a lookup of a key whose slot is being rewritten
     - the old or the new action; the order is free
   * - a lookup of a key during a move
     - hit with its action from one copy or the other, never a miss
   * - a lookup during the clear or BIST
     - hit, occupancy and error flag 0 in each stage not serviced
   * - a probe and a write in one idle slot
     - cannot happen: one probe or write is outstanding at a time
   * - BIST started during traffic
     - lookups continue at one per cycle, not serviced while BIST runs; the table is empty afterwards
   * - a core reset alone in mid-command
     - the command ends with "aborted"; keys in flight are dropped, but results
       due within the first seven edges of the reset still come out (see the
       specification, section "Clocks and resets")
   * - an AXI reset alone in mid-command
     - the command completes, its result is lost; busy until the engine is idle
   * - the first cycle after a core reset
     - keys are taken; AXI transfers are accepted; a start is refused while the clear runs
   * - the first cycle after an AXI reset
     - transfers are accepted; a start is refused if the engine is still busy
   * - a log clear and an uncorrectable slot whose logging edge (the
       specification, section "Error log") is ``c + 1``, the ``clk`` edge
       after the accepting ``aclk`` edge ``c``
     - the log holds the new slot alone: valid, its location, a count of 1 or
       2 (its word's uncorrectable slots); nothing is lost
   * - a log clear and an uncorrectable slot logged at ``c + 2``, the other
       ``clk`` cycle of the same ``aclk`` cycle
     - the log clear acts first and the slot is logged on the empty log
   * - a log clear and an uncorrectable slot logged at ``c`` or before
     - the slot is dropped with the log, as the log clear asks
   * - a log clear while busy with an insert or delete
     - OKAY; the log is cleared at once, and the command's later probes log
       into the empty log
   * - a log clear during the bank clear after a core reset
     - OKAY; the log is already empty, since the core reset cleared it, and
       stays empty (the bank clear runs no probe)
   * - a log clear during BIST
     - OKAY; the log is cleared, and BIST neither logs nor is disturbed
   * - a read and a log clear of ``ERR_LOG`` accepted in one cycle
     - the read returns the log before the clear (the log after ``clk`` edge
       ``c - 3``)
   * - a log clear in the first cycle after a core reset alone
     - OKAY; the log is empty and stays empty
   * - a log clear in the first cycle after an AXI reset alone
     - OKAY; the log, which the AXI reset keeps, is cleared
   * - a core reset while a log clear crosses to ``clk``
     - the log is empty after the reset either way; the response waits until
       it is taken
   * - an AXI reset while a log clear crosses to ``clk``
     - the log clear still acts at ``c + 1``; a response still waiting is
       dropped at the first edge that samples the reset

Stage tile ports
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - west
     - core clock and reset
   * - ``stage_id``
     - in
     - 3
     - west
     - strap, the tile's stage
   * - ``lk_in_valid``, ``lk_in_key``, ``lk_in_tag``, ``lk_in_hit``, ``lk_in_action``, ``lk_in_occupancy``, ``lk_in_error``
     - in
     - 1, 104, 12, 1, 15, 7, 1
     - west
     - lookup bus from the previous stage
   * - ``lk_out_*``
     - out
     - as ``lk_in_*``
     - east
     - lookup bus to the next stage
   * - ``mreq_in_valid``, ``mreq_in_op``, ``mreq_in_stage``, ``mreq_in_bank``, ``mreq_in_index``, ``mreq_in_slot``, ``mreq_in_flag``, ``mreq_in_data``
     - in
     - 1, 3, 3, 2, 8, 1, 1, 256
     - west
     - request record
   * - ``mreq_out_*``
     - out
     - as ``mreq_in_*``
     - east
     - request record to the next stage
   * - ``mrsp_in_valid``, ``mrsp_in_op``, ``mrsp_in_kind``, ``mrsp_in_loc``, ``mrsp_in_unc``, ``mrsp_in_word``
     - in
     - 1, 3, 2, 14, 2, 256
     - east
     - response record from the next stage
   * - ``mrsp_out_*``
     - out
     - as ``mrsp_in_*``
     - west
     - response record to the previous stage
   * - ``bank0_addr``, ``bank0_ce``, ``bank0_we``, ``bank0_rdata``
     - out, out, out, in
     - 8, 1, 1, 256
     - north
     - bank 0; bank 1 alike
   * - ``bank2_*``, ``bank3_*``
     -
     -
     - south
     - banks 2 and 3
   * - ``north_wdata``, ``south_wdata``
     - out
     - 256
     - north, south
     - write data of banks 0 and 1, and of banks 2 and 3
   * - ``scan_en``
     - in
     - 1
     - west
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - west, east
     - scan chains

Every output of the tile comes straight from a flop. The top ties tile 7's
``mrsp_in_*`` to 0 and leaves its ``mreq_out_*`` open.
