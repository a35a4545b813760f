Interface
=========

This page gives what is seen at the ports and registers of ``fortepiano_ifc``
and of its partition ``ifc_carrier``. A testbench can be written from it and
from the arithmetic in :doc:`specification`.

Top ports
---------

``C`` is the carrier, 0 to 3. All stream and lookup signals are in ``clk``,
sampled on its rising edge. Every input goes to a register beside its pin, and
every output comes from one.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - register-file reset, active low, asynchronous assertion
   * - ``ccC_res_tdata``
     - in
     - 96
     - residual vector, packed as in :doc:`specification`
   * - ``ccC_res_tvalid``, ``ccC_res_tready``
     - in, out
     - 1
     - AXI4-Stream handshake
   * - ``ccC_res_tlast``
     - in
     - 1
     - last vector of a symbol burst
   * - ``ccC_res_tuser``
     - in
     - 4
     - symbol number, 0 to 13, on every beat
   * - ``ccC_chn_tdata``
     - in
     - 96
     - one column of H per beat, four beats a PRG
   * - ``ccC_chn_tvalid``, ``ccC_chn_tready``
     - in, out
     - 1
     - AXI4-Stream handshake
   * - ``ccC_chn_tlast``
     - in
     - 1
     - last beat of the slot's channel burst
   * - ``lu_req_valid``
     - in
     - 1
     - lookup request
   * - ``lu_req_carrier``
     - in
     - 2
     - carrier of the request
   * - ``lu_req_prg``
     - in
     - 8
     - PRG of the request
   * - ``lu_ready``
     - out
     - 1
     - high when requests are served (low while the core is in reset)
   * - ``lu_rsp_valid``
     - out
     - 1
     - high exactly four cycles after an accepted request
   * - ``lu_rsp_data``
     - out
     - 34
     - result word, or zero where no valid result exists
   * - ``s_axil_awaddr``, ``_awvalid``, ``_awready``
     - in, in, out
     - 12, 1, 1
     - AXI4-Lite write address (``awprot`` is not used)
   * - ``s_axil_wdata``, ``_wstrb``, ``_wvalid``, ``_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - AXI4-Lite write data
   * - ``s_axil_bresp``, ``_bvalid``, ``_bready``
     - out, out, in
     - 2, 1, 1
     - AXI4-Lite write response
   * - ``s_axil_araddr``, ``_arvalid``, ``_arready``
     - in, in, out
     - 12, 1, 1
     - AXI4-Lite read address
   * - ``s_axil_rdata``, ``_rresp``, ``_rvalid``, ``_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, static in functional mode and in capture
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains 0 to 7 in ``clk``, chain 8 in ``axi_clk``

Streams
-------

A beat is taken when TVALID and TREADY are both high at a rising edge of
``clk``. TREADY is registered. It is low while the carrier is in reset, while
it is asleep, and while its ingest buffer is nearly full. The channel TREADY is
also low while the channel buffer (two PRGs of H) is nearly full, and outside
the slot's channel window, which opens at the first beat of the slot's symbol
3 residual burst and closes at the slot's channel TLAST (specification, Burst
checks and discard). A slot's channel burst must not be offered before the
pins have taken the first beat of the slot's symbol 0, and must be taken in
full before the first beat of the next slot's symbol 0 is offered. The window
follows the slot controller, so the channel TREADY can first be high 3 cycles
after the pins take the first beat of symbol 3 when the ingest buffer is
empty, and later by any backlog. A source that keeps TVALID high is never
made to wait longer than the backlog requires, except at a sleeping carrier,
which takes the beat at the fourth edge after the first edge that samples
TVALID (specification, Sleep). In the workload (one vector every four cycles,
every channel beat inside its PRG's residual interval of symbol 3, 137 PRGs)
TREADY never falls.

Lookup
------

A request is taken when ``lu_req_valid`` and ``lu_ready`` are high at a rising
edge. A request taken at the edge that ends cycle t is answered in cycle t+4:
``lu_rsp_valid`` is high for that one cycle and ``lu_rsp_data`` holds the
response. One request can be taken every cycle. Bank c's read side, filled
flag and count are sampled in the cycle after the request is taken. The
response is the stored result word when the carrier's read bank is filled and
``lu_req_prg`` is below its count, and zero otherwise. In particular every
lookup before the first completed slot after ``rst_n`` or after the carrier was
enabled returns zero. A request made while ``lu_ready`` is low gets no
response. ``lu_rsp_data`` is zero in every cycle without a response.

Register file
-------------

The register file is an AXI4-Lite slave in ``axi_clk`` with a 12-bit address
and 32-bit data. Only full-word accesses at word-aligned addresses are
supported, and ``wstrb`` is ignored. An access to an address not listed below
gets ``SLVERR``, with read data zero. A write to ``ID``, ``STATUS`` or
``SLOT_COUNT`` is answered ``OKAY`` and changes nothing. Reserved bits read
zero.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 20 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1FC0_0100
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [3:0] carrier enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [3:0] carrier awake (gate open), [7:4] carrier in reset, [11:8] read
       side of each carrier, [12] core reset active
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - [3:0] burst error of each carrier (sticky), [7:4] classifier
       overflow of each carrier (sticky)
   * - 0x010 + 4C
     - ``CARRIER_CFG``\ C
     - RW
     - 0x0000_0089
     - [7:0] ``prg_count`` (1 to 137), [8] ``half_last``
   * - 0x020
     - ``KAPPA_THRESHOLD_LO``
     - RW
     - 0x5666_4A3D
     - [15:0] t1, [31:16] t2, Q2.14
   * - 0x024
     - ``KAPPA_THRESHOLD_HI``
     - RW
     - 0x6CCD_58D5
     - [15:0] t3, [31:16] t4, Q2.14
   * - 0x028
     - ``RANK2_THRESHOLD``
     - RW
     - 8
     - [4:0] threshold T of the ratio test in the specification's rank
       rule, ``1024 * d' * v' > T * u'^2`` on values, in 1/256 of
       ``4 * r / (1 + r)^2`` with r the best pair's eigenvalue ratio. The
       noise test has no setting.
   * - 0x030 + 4C
     - ``SLOT_COUNT``\ C
     - RO
     - 0
     - [15:0] slots completed by carrier C since ``rst_n``, wrapping

``CARRIER_CFG`` reads back the value written. A ``prg_count`` of 0 is used as
1 and one above 137 as 137. The default thresholds are 1.16, 1.35, 1.388 and
1.70, the midpoints between the classes.

``STATUS``, ``ERROR`` bits from the core and ``SLOT_COUNT`` are read from the
core, which runs on the synchronous ``clk``. While the core reset is active,
``STATUS`` reads 0x0000_1000 (bit 12 alone), and the ``ERROR`` bits from the
core and ``SLOT_COUNT`` read 0. ``rst_n`` clears ``ERROR`` and ``SLOT_COUNT``.
``axi_rst_n`` clears ``ERROR`` and keeps ``SLOT_COUNT``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI4-Lite write and read of one register taken at the same edge
     - The read returns the value from before the write.
   * - AXI4-Lite write and read accepted together when both are pending
     - The slave takes a write address and data and a read address in the same
       cycle. Their order is free, apart from the rule above.
   * - Write of 1 to an ``ERROR`` bit in the cycle that the bit is set again
     - The bit stays set.
   * - Configuration write during a slot
     - Taken at the next symbol 0. The slot in progress keeps the
       configuration latched at its symbol 0. A write counts for a slot when
       its AXI4-Lite handshake completes at least 3 ``clk`` cycles before the
       pins take the first beat of the slot's symbol 0, that is when
       ``BVALID`` rises at least one cycle before it, and never when it
       completes after that beat.
   * - Lookup of a bank and a classifier write to the same bank in one cycle
     - Cannot happen in service, since the classifier writes only the bank that
       is not the read side. If it did, the lookup would be served and the
       write held for one cycle.
   * - Lookup and the ping-pong flip
     - A lookup sees the read side, filled flag and count as they stand in the
       cycle after it is taken. A flip written in that cycle serves lookups
       taken from the same edge on.
   * - Channel beats during a discard
     - The discarded slot's channel beats are accepted and dropped in its
       channel window, from the first beat of its symbol 3 residual burst to
       its channel TLAST. A window that was keeping the beats when the slot
       was found bad drops the rest, whatever the TUSER of the bad beat. If
       that TLAST never comes, the drop ends at the edge at which the pins
       take the next slot's first beat, a beat that starts a burst with
       symbol 0 once the bad slot no longer owes its channel burst. After a
       reset, channel beats are dropped the same way up to the channel TLAST
       or that edge, as the rest of the interrupted slot. Dropped beats raise
       no error. From that edge the channel TREADY is low until the next
       slot's window opens. A window whose TLAST was accepted before the
       discard stays closed, and the channel TREADY stays low until the next
       slot's symbol 3. A source that stops a bad slot and starts the next
       one first sends the bad slot's whole channel burst if the pins have
       taken the first beat of its symbol 3 residual burst, and otherwise
       none (specification, Burst checks and discard).
   * - TVALID during the sleep handshake
     - Cancels it. The gate stays open, and the partition leaves or never
       enters sleep.
   * - ``rst_n`` during a stream beat
     - The beat is lost. TREADY is low from the third edge after ``rst_n``
       falls, so the source keeps the beat and offers it again after reset,
       where it is checked as the first beat of a new slot.
   * - Carrier enable cleared during a slot
     - The carrier is reset at once and its filled flags cleared, then it
       sleeps. Its lookups return zero. A source with a beat pending keeps it,
       as AXI4-Stream requires. TREADY stays low while the carrier is
       disabled, and after it is enabled again the beat is checked as the
       first beat of a new slot.
   * - Carrier enable cleared while a slot's last results are on their way
     - The slot may or may not be counted in ``SLOT_COUNT`` and may or may not
       flip the read side, since the order is free. The filled flags are clear
       after the disable either way.
   * - Results of four carriers at once
     - The classifier takes them in carrier order, round robin, one every 12
       cycles or faster. Each carrier has a queue of four results, so no
       result is lost at the stream rate. Overflow sets the carrier's
       classifier overflow bit.

Partition ports
---------------

Every port of ``ifc_carrier`` except ``clk`` and ``scan_en`` is registered
inside the partition. The top registers every other signal that it sends to or
takes from a partition next to the partition's east pins.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - carrier clock from the carrier gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from ``ifc_clock_ctrl``, active low
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tuser``
     - in
     - 96, 1, 1, 4
     - residual stream, straight from the top's pins
   * - ``res_tready``
     - out
     - 1
     - residual TREADY, registered
   * - ``chn_tdata``, ``chn_tvalid``, ``chn_tlast``
     - in
     - 96, 1, 1
     - channel stream, straight from the top's pins
   * - ``chn_tready``
     - out
     - 1
     - channel TREADY, registered
   * - ``cfg_prg_count``, ``cfg_half_last``
     - in
     - 8, 1
     - slot configuration, already limited to 1 to 137, as the top took it
       when its pins took the last first beat of a symbol 0
   * - ``cfg_rank2_threshold``
     - in
     - 5
     - rank-2 threshold, taken the same way
   * - ``mom_valid``
     - out
     - 1
     - one-cycle strobe of a PRG's final moments
   * - ``mom_data``
     - out
     - 114
     - final moments, see below
   * - ``sts_active``
     - out
     - 1
     - a slot is in progress or a result is still to be sent
   * - ``sts_error``
     - out
     - 1
     - one-cycle strobe when a slot is found bad
   * - ``sts_slot_done``
     - out
     - 1
     - one-cycle strobe when a slot's last result is sent
   * - ``pwr_sleep_req``
     - in
     - 1
     - the top asks the partition to sleep
   * - ``pwr_sleep_ack``
     - out
     - 1
     - the partition takes the request: both TREADYs fall on the next edge,
       and stay low while it is high; the top closes the carrier gate from
       its own register of the acknowledge, so both TREADYs are low before the
       gate closes
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains

The stream ports of a partition connect straight to the top's pins of its
carrier, and the partition's port registers are the first registers on them.
The top taps each TVALID at the pin for the wake-up. It also watches the
residual handshake, TUSER and TLAST at its pins, and whenever they take a
beat with TUSER 0 that follows a TLAST or the carrier's reset, it takes a
copy of the carrier's configuration and the kappa thresholds. The partition
latches the copy when its slot controller starts the slot, a few beats later
at most, and a slot that met another such beat in between is bad anyway. The
top keeps two sets of kappa thresholds per carrier, one for each slot tag in
``mom_data``, and loads one at the start mark. Because TREADY comes
from a register, a beat can be taken at the pins in the cycle that the
partition's buffer fills, so the buffer keeps room for it.

``mom_data`` is packed as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - A2
   * - 29:24
     - E2
   * - 53:30
     - A4
   * - 60:54
     - E4
   * - 86:61
     - ``|d|^2``
   * - 92:87
     - hypothesis index
   * - 93
     - rank
   * - 94
     - half PRG (N is 120, else 240)
   * - 102:95
     - PRG index
   * - 110:103
     - PRG count of the slot, as latched at its symbol 0
   * - 111
     - last PRG of the slot
   * - 112
     - with ``mom_valid``, the slot tag of the result; with bit 113, the tag
       of the slot that has just started
   * - 113
     - high for one cycle, never with ``mom_valid``, when the slot controller
       has started a slot

A new slot takes the tag that the last completed slot does not hold, and a
discarded slot's tag is used again, so a result's tag always finds its own
slot's thresholds.
