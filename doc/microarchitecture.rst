Microarchitecture
=================

This page fixes the units, their internal interfaces and the cycle budgets
that the RTL is built to. Port names at the unit boundaries are the ones
used in the RTL.

Conventions
-----------

Every register is clocked on the rising edge of ``clk`` (``axi_clk`` in the
register file) and uses a synchronous, active-low reset ``rst_n``. Handshakes
inside a partition are valid/ready: a transfer happens in a cycle where both
are high, valid never waits for ready, and data is held while valid waits.
A "strobe" is a one-cycle pulse. Registers that only hold data have no reset,
so that Yosys can put them behind register clock gates. Every control
register is reset.

Partition
---------

.. code-block:: text

   res_* port regs --> ifc_ingest (buffer) --beat--> ifc_carrier_ctrl
                                                   |-- acc (symbols 0-3) --> ifc_ingest (MAC, RMW)
                                                   |-- vec (symbols 4-13) --> ifc_moment
   chn_* port regs --> ifc_chn_buffer --h (one PRG of H)--> ifc_projection
   ifc_ingest, ifc_projection, ifc_moment <--> ifc_cov_bank (three 256x128)
   ifc_moment --> mom_* port regs

``ifc_carrier_ctrl`` owns the slot state: the latched configuration, the
expected symbol, the PRG and vector position inside a burst, the burst checks
and the discard. It takes each beat from the ingest buffer, checks it and
passes it on tagged to ingest or to the moment unit, or drops it.

The controller also answers the sleep request, in two registers.
``sleep_idle_q`` takes the request and the idle terms from inside the
partition (no slot in progress, no result pending, no tagged beat waiting,
buffers empty and every unit quiet). ``pwr_sleep_ack`` is then set in the
next cycle if ``sleep_idle_q`` and the request are still high, no beat was
taken at the ports in between (``res_valid_q`` and ``chn_valid_q`` low), and
neither TVALID pin is high. The stream pins therefore pass only the last gate
in front of the acknowledge, which matters because they arrive 460 ps into
the cycle. The acknowledge comes one cycle later than a single register would
give, which the sleep handshake leaves free.

Tagged beats
~~~~~~~~~~~~

Both tagged streams (``acc_*`` to ingest, ``vec_*`` to the moment unit) carry

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``*_valid``, ``*_ready``
     - 1
     - handshake
   * - ``*_data``
     - 96
     - the vector
   * - ``*_symbol``
     - 4
     - symbol number
   * - ``*_prg``
     - 8
     - PRG index
   * - ``*_first``
     - 1
     - first vector of the PRG in this symbol
   * - ``*_last``
     - 1
     - last vector of the PRG in this symbol (vector 23, or 11 of a half PRG)
   * - ``*_half``
     - 1
     - this PRG is the half one
   * - ``*_final``
     - 1
     - last vector of the last PRG of symbol 13 (moment stream only)
   * - ``*_count``
     - 8
     - the slot's latched ``prg_count`` (moment stream only)

A burst error is found on the beat that shows it, at the latest on the last
beat of a burst, before that beat is passed on. On a bad slot the controller
raises ``discard`` for one cycle, and every unit drops its work in progress
for the slot and waits for ``slot_start``. ``slot_start`` is raised with the
first beat of every symbol 0 that the controller accepts as good, and carries
the configuration latched from the ``cfg_*`` inputs in that cycle. The moment
unit also gets ``moment_discard``, raised only for a discard in symbols 4 to
13, because in symbols 0 to 3 it may still be finishing the slot before. On
any other discard it clears only what it holds for the discarded slot: the
PRG 0 target, the count of written moment words and a moment word read or
being read for PRG 0.

The controller also tells the channel buffer where each slot's channel window
lies, in four strobes. ``window_new`` comes with every beat that the pins
marked as a slot start (see Channel buffer), good or bad, and with each
completed slot, and ``window_zero`` with the first of these alone. ``window_take`` comes
with the first beat of a running slot's symbol 3. ``window_drop`` comes with
the first beat of a dropped slot's symbol 3 burst, that is a burst that starts
with TUSER 3 outside a running slot, or the bad beat at a running slot's
symbol 3 position. A burst starts after a TLAST or where TUSER changes.

Each started slot gets a one-bit tag, the one that the last completed slot
does not hold, so a discarded slot's tag is used again. The controller gives
the tag of the slot that owns each result (the last completed slot's while
its results are pending, else the running slot's), and ``ifc_carrier`` sends
the start mark and the tags to the top in ``mom_data[113:112]``.

Ingest
~~~~~~

``ifc_ingest`` holds the stream buffer of eight entries behind the residual
port register. TREADY is a register, so a beat can still be taken at the pins
in the cycle after the buffer's state decided TREADY, and one more can sit in
the port register. TREADY is therefore high only when the buffer has room for
every beat already let in plus two. It is also low in reset and while
``pwr_sleep_ack`` is high.

The MAC part takes ``acc_*`` beats at one every four cycles or faster, and
forms the 16 terms of each vector with eight 12x12 multipliers. At each PRG's
last vector it does the word update of the specification: a plain write in
symbol 0 and a read, add and write in symbols 1 to 3. Accumulation of the next
PRG proceeds while the update runs, and when the next update is to the same
word (``prg_count`` 1) the pending result is forwarded rather than read back.
After the symbol 3 write of PRG p is accepted by the bank, ingest strobes
``cov_done``.

Channel buffer
~~~~~~~~~~~~~~

``ifc_chn_buffer`` holds up to eight channel beats, two PRGs, and drives the
channel TREADY by the same rule as the ingest buffer, AND its channel window.
The window is closed, takes beats or drops them. ``window_take`` opens it to
take, ``window_drop`` to drop unless the slot has opened a window already, and
``window_new`` closes a dropping window and frees the slot's one window. A
window that takes belongs to the running slot and nothing from the residual
side closes it. It counts the slot's beats and checks TLAST against
``4 * prg_count - 1``, strobing ``chn_error`` on a mismatch. A taken TLAST
closes it. A discard, or a bad beat without TLAST, turns it to dropping unless
the TLAST is in the port register, and while it drops any TLAST closes it.
Since TREADY is a register, a beat that a dropping window let in is marked in
``port_drop`` and dropped whatever the window does next. A reset leaves the
window dropping, so the rest of a burst cut by ``rst_n`` or by a carrier's
enable is dropped up to its TLAST or the next slot start.

The controller sees a new slot only when its first beat leaves the ingest
buffer, 3 or more cycles after the pins took it, while the rule for channel
beats is drawn at the pins. So the buffer also watches the residual pins and
counts bursts there the way the controller does, from the beat taken last,
which the port register holds. A beat with TUSER 0 that starts a burst is a
slot start (``res_start``) unless the slot before still owes its channel
burst. A slot owes it from the first beat of its first burst with TUSER 3
(``burst_owed``, armed once per slot through ``three_seen``) until the burst's
TLAST is taken or its beat ``4 * prg_count - 1`` reaches the port register.
Under the source rule no legal slot start falls in that span, so a TUSER-0
beat there is a bad beat of the slot, which the controller discards in the
usual way. For example, a late burst whose slot gets a TUSER-0 beat in symbol
4 is still taken, and the slot is discarded once symbol 4 moves on.

The start mark travels with the beat through the port register and the
ingest buffer (bit 101 of an entry), and the controller raises ``window_new``
and ``window_zero`` from it, so both ends count the same starts. A start
lowers the channel TREADY on the edge that takes it, as a channel TLAST does,
and closes a dropping window one cycle later. ``pin_ahead`` counts starts that
the controller has not yet taken (``window_zero``). While it is not zero,
``window_take`` and ``window_drop`` come from beats that the pins took before
the new slot started, and are ignored. The counter never exceeds the nine
beats of the port register and the ingest buffer plus one strobe in flight,
so four bits suffice.

The buffer
hands H to the projection one PRG at a time on ``h_valid``, ``h_ready`` and
``h_data`` (384 bits, beat b in bits ``96b+95`` to ``96b``).

Projection
~~~~~~~~~~

``ifc_projection`` processes the PRGs of a slot in order. For PRG p it waits
for p + 1 strobes of ``cov_done`` since ``slot_start`` and for ``h_valid``,
reads the covariance word, forms T, P and G on ``NUM_COLUMNS`` complex
multiply columns, scores the 48 hypotheses, forms d and ``|d|^2`` on its own
complex multiplier, and writes the moment word of banks 0 and 1. When the bank
accepts that write it strobes ``win_done``. It must start a new PRG every 96
cycles or faster, so the stages overlap: the MAC stage (144 / ``NUM_COLUMNS``
cycles plus latency), the scoring stage (one pair of hypotheses every two
cycles, 63 cycles a PRG) and the direction stage each work on another PRG.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``slot_start``, ``discard``
     - in
     - 1
     - strobes from the controller
   * - ``cfg_rank2_threshold``
     - in
     - 5
     - latched at ``slot_start``
   * - ``cov_done``
     - in
     - 1
     - strobe, covariance of the next PRG is final
   * - ``h_valid``, ``h_ready``, ``h_data``
     - in, out, in
     - 1, 1, 384
     - H of the next PRG
   * - ``rd_valid``, ``rd_ready``, ``rd_addr``
     - out, in, out
     - 1, 1, 8
     - bank read request, all three banks
   * - ``rd_rsp_valid``, ``rd_rsp_data``
     - in
     - 1, 384
     - read data, two cycles after the request is accepted
   * - ``wr_valid``, ``wr_ready``, ``wr_addr``, ``wr_data``
     - out, in, out, out
     - 1, 1, 8, 256
     - bank write request, banks 0 and 1
   * - ``win_done``
     - out
     - 1
     - strobe, moment word of the next PRG is written
   * - ``busy``
     - out
     - 1
     - work in progress, for the unit clock gate

Moment unit
~~~~~~~~~~~

``ifc_moment`` takes ``vec_*`` beats at one every four cycles or faster. Before
PRG p's first vector in symbol 4 it waits until ``win_done`` has been strobed
p + 1 times in this slot, holding ``vec_ready`` low. It reads a PRG's moment
word (banks 0 and 1) once before the PRG's first vector, keeps d and the
accumulators in registers, and writes the word back after the PRG's last
vector, except in symbol 13, where the final moments go to ``mom_*`` instead.
When the next PRG is the same word, it uses its own registers. The ``mom_*``
word of the slot's last PRG carries the last flag and the slot's
``prg_count``.

Covariance bank
~~~~~~~~~~~~~~~

``ifc_cov_bank`` holds the three ``ifc_sram_256x128`` wrappers and one
request port for each of ingest, projection and moment. A request carries a
write flag, an 8-bit address, a 3-bit bank mask and 384 bits of write data.
Only the masked banks get a chip enable. A granted read returns its data on
``rsp_valid`` two cycles after the request is accepted (one cycle to register
the request beside the macros, one for the macro). Priority is moment, then
ingest, then projection. Every port is granted within three cycles, and a
request granted after another one sees that one's write.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``ifc_reset_ctrl``
     - two-flop synchronizers for ``rst_n`` in ``clk`` and ``axi_rst_n`` in
       ``axi_clk``, and the registered core reset
   * - ``ifc_clock_ctrl``
     - four carrier gates beside the root, their enable flops, each carrier's
       reset counter, the sleep handshake and the wake-up from TVALID
   * - ``ifc_axil_regs``
     - AXI4-Lite slave and register file
   * - ``ifc_classifier``
     - four result queues of four entries, round-robin pick, the two exact
       dividers, the class compare and the result-bank write
   * - ``ifc_result_banks``
     - eight ``ifc_sram_256x34`` wrappers, read-side bits, filled flags and
       counts
   * - ``ifc_lookup``
     - request register, decode, bank read and the 4:1 carrier mux into the
       response register

The stream pins of a carrier connect straight to its partition's west pins,
and the partition's port registers are their first registers. The top taps
each TVALID at the pin into a register for the wake-up. It also registers the
residual handshake, TLAST and TUSER of each carrier, under the carrier's gate
enable, to find the beats with TUSER 0 that follow a TLAST or the carrier's
reset. At each such beat it takes a snapshot of the carrier's configuration
and the kappa thresholds. The partition's ``cfg_*`` inputs come from the
snapshot (in the load cycle straight from the copies), and the partition's
start mark loads the snapshot's thresholds into the register of the slot's
tag. A classifier lane takes the thresholds of its result's carrier and tag
when it loads, so the class compare reads them behind the lane mux alone.
Every other signal that the top sends to or takes from a partition is
registered next to the partition's east pins, and every other top port next
to its own pin.

Size
----

The figures below are those that ``make unit-size`` wrote at commit f685d22.
It synthesizes both levels again in ``build/unit_size``, with the scripts and
settings of ``make synth-carrier`` and ``make synth-top`` but keeping each
cell's source line, and writes the two tables to ``build/unit_size/size.rst``.
Its netlists differ from the flow's by a few cells (80,908 cells for the
partition against 80,911). They are LVT cells at SS with the kit's adder
cells and the register clock gates, before scan. Cells are all standard
cells, and logic cells leave out buffers and ties, as the size check counts
them. Area is the Liberty area of the standard cells. The SRAMs are counted in
neither. Scan flops, repair and taps add to the area once a level is placed,
as the specification derives in its section Floorplan.

The netlist is flat, so we give each cell to a unit by its place in the
netlist. Yosys keeps the RTL source line of a flop, which names its module.
The flops of register arrays lose it and go to the instance that their names
lie in. A gate goes to the unit whose flops, clock gates or SRAMs it feeds.
Where it feeds those of several units, it goes to the ones among them whose
flops also feed it, or else to all of them, in equal parts. This splits 428 of
the partition's cells and 174 of the top's, and the shares are rounded to whole
cells. A multiplexer between two units therefore counts with the unit that
registers its output. For example, the read side of the ingest buffer counts
with the controller, that of the channel buffer with the MAC stage, the bank's
read data with the units that read it, and the score unit's operand select
with its pair column.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Logic cells
     - Flops
     - Area (um2)
   * - ``ifc_carrier``, port registers
     - 1
     - 570
     - 554
     - 333
     - 111
   * - ``ifc_clock_gate``, unit gates
     - 4
     - 4
     - 4
     - 0
     - 1
   * - ``ifc_carrier_ctrl``
     - 1
     - 2,115
     - 1,920
     - 182
     - 224
   * - ``ifc_ingest``
     - 1
     - 11,070
     - 10,489
     - 1,512
     - 1,514
   * - ``ifc_ingest_buffer``
     - 1
     - 1,005
     - 990
     - 827
     - 255
   * - ``ifc_chn_buffer``
     - 1
     - 1,079
     - 1,067
     - 801
     - 258
   * - ``ifc_projection``
     - 1
     - 848
     - 828
     - 452
     - 160
   * - ``ifc_proj_mac``
     - 1
     - 16,168
     - 15,200
     - 3,949
     - 2,341
   * - ``ifc_proj_column`` in the MAC stage
     - 4
     - 6,389
     - 5,547
     - 308
     - 921
   * - ``ifc_proj_score``
     - 1
     - 12,213
     - 11,512
     - 1,708
     - 1,628
   * - ``ifc_proj_column`` in the score unit
     - 3
     - 3,542
     - 3,124
     - 158
     - 450
   * - ``ifc_proj_cut``
     - 3
     - 2,628
     - 2,430
     - 253
     - 299
   * - ``ifc_proj_compare``
     - 1
     - 305
     - 271
     - 49
     - 39
   * - ``ifc_proj_column`` in the compare
     - 2
     - 1,254
     - 1,121
     - 88
     - 161
   * - ``ifc_proj_direction``
     - 1
     - 9,815
     - 9,074
     - 1,269
     - 1,255
   * - ``ifc_proj_column`` in the direction unit
     - 1
     - 1,187
     - 1,042
     - 90
     - 178
   * - ``ifc_moment``
     - 1
     - 7,162
     - 6,743
     - 1,117
     - 1,016
   * - ``ifc_moment_acc``
     - 2
     - 1,563
     - 1,448
     - 154
     - 185
   * - ``ifc_cov_bank``
     - 1
     - 1,991
     - 1,780
     - 402
     - 226
   * - Partition
     -
     - 80,908
     - 75,144
     - 13,652
     - 11,221

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Logic cells
     - Flops
     - Area (um2)
   * - ``fortepiano_ifc``, boundary registers
     - 1
     - 2,098
     - 2,077
     - 1,417
     - 459
   * - ``ifc_reset_ctrl``
     - 1
     - 0
     - 0
     - 0
     - 0
   * - ``ifc_sync``
     - 2
     - 6
     - 6
     - 4
     - 1
   * - ``ifc_clock_ctrl``
     - 1
     - 418
     - 408
     - 84
     - 57
   * - ``ifc_clock_gate``, carrier gates
     - 4
     - 4
     - 4
     - 0
     - 1
   * - ``ifc_axil_regs``
     - 1
     - 1,408
     - 1,203
     - 290
     - 190
   * - ``ifc_classifier``
     - 1
     - 12,530
     - 11,676
     - 2,708
     - 1,762
   * - ``ifc_classifier_divider``
     - 4
     - 2,576
     - 2,447
     - 442
     - 372
   * - ``ifc_result_banks``
     - 1
     - 812
     - 708
     - 131
     - 95
   * - ``ifc_lookup``
     - 1
     - 485
     - 416
     - 73
     - 64
   * - Top, without the partitions
     -
     - 20,337
     - 18,945
     - 5,149
     - 3,002

The registered core reset of ``ifc_reset_ctrl`` and the ``lu_ready`` register
of the lookup take the same input (the synchronized ``rst_n``), so Yosys keeps
one flop for both. It is counted with the lookup, and it drives the core reset
of the top's units as well as the ``lu_ready`` pin.

Growth over the first estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's first estimate was 26,000 cells for the partition at two columns,
and the netlist has about three times that. The estimate was not split by
unit, but the projection alone, at 54,349 cells, is twice the whole of it.
Three things make it large. Its MAC stage forms the channel Gram matrix G
besides T and P, because every score is normalized by the channel gain along
its beam, so it runs 144 complex products a PRG where the plan had 104. It
also keeps R and H of the PRG (768 flops), the 16 entries of T' (768) and the
P and G words that scoring reads (1,640). The score unit carries the quadratic
and cross forms at 45 bits and adds them in carry-save form with a prefix
adder in each stage, and with its columns, cuts and compare it comes to 19,942
cells. The winner's direction is formed in the projection on its own 31x15
multiplier column (11,002 cells), where the plan had the moment unit's idle
multipliers form it.

The rank rule's noise test added 909 cells and 821 logic cells over commit
0c9025f. Most of them are in the score unit (399 cells), its cuts (152) and
the MAC stage (298), which sums tr(R) as a PRG starts. Units whose RTL did not
change moved by up to 50 cells, because ABC maps the partition as a whole.

Registers are the other large share. The partition has 13,591 flops, and 6,386
inverters stand behind flop outputs, because the kit's flops drive QN only and
a value used true needs one. Together they are 24% of the partition's cells.
Buffers from the mapping add another 5,739 cells, which the logic count leaves
out.

The top's first estimate was 12,000 cells, and its own netlist has 17,803. The
classifier with its four dividers is 14,011 of them, and its queues of four
moment words per carrier hold 1,792 flops.

Units synthesized alone
~~~~~~~~~~~~~~~~~~~~~~~

As a check, each of the partition's units was also synthesized alone, whole
with its own units, by the same two scripts, and the partition's own logic
with those units left as black boxes. The projection, whose RTL the noise
test changed, was synthesized alone again at commit 3fbb870. The other units
are those of 0c9025f, whose RTL is the same. The parts add up to 5.7% more
cells and 5.0% more logic cells than the flat netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells alone
     - Logic cells alone
     - Cells in the partition
     - Logic cells in the partition
   * - ``ifc_carrier``, port registers and unit gates
     - 721
     - 709
     - 559
     - 540
   * - ``ifc_carrier_ctrl``
     - 829
     - 669
     - 2,072
     - 1,887
   * - ``ifc_ingest`` with its buffer
     - 15,936
     - 15,101
     - 12,722
     - 12,228
   * - ``ifc_chn_buffer``
     - 2,288
     - 2,177
     - 1,050
     - 1,034
   * - ``ifc_projection`` with its units
     - 55,995
     - 51,618
     - 55,765
     - 51,505
   * - ``ifc_moment`` with its accumulators
     - 9,952
     - 8,981
     - 9,394
     - 8,839
   * - ``ifc_cov_bank``
     - 2,585
     - 2,406
     - 1,974
     - 1,763
   * - Sum
     - 88,306
     - 81,661
     - 83,536
     - 77,796

The projection alone is within 0.4% of its share. The other units differ by up
to 3,200 cells, for three reasons. First, the ABC script maps for the least
delay it can reach and recovers area only off the critical paths, so a unit
alone is mapped against its own worst path (315 ps in ABC's estimate for
ingest) rather than the partition's 484 ps, and comes out larger. The smaller
the unit, the larger the effect. One MAC column alone maps to 3,728 cells,
against about 1,670 in the partition, because ABC's delay rounds take it from
1,191 gates after the first mapping to 3,271 to gain 17 ps. Second, a
multiplexer between two units counts with its reader in the partition but with
its own unit alone, which is most of what the controller gains and the two
buffers lose. Third, the flat netlist drops what is constant across a
boundary. The top two bits of the moment result are zero, so their two port
registers go.

The top's units alone add up to 18,157 cells and 16,941 logic cells, 2.0% and
2.2% over its netlist, for the same reasons. There the two power dividers take
a zero dividend and operands with constant bits, which removes 32 of their
flops in the flat netlist.
