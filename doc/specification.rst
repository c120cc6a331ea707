Specification
=============

The rebinner takes the readings of one detector group of 24 channels by 64 rows, taken with a flying focal spot in four positions, and turns them into parallel-beam views on the doubled channel and row grid. It sits between the detector front end and the link framer of the CT acquisition processor, and it can also pass readings through unchanged (bypass). It is built in IHP SG13G2 at 90 MHz as two levels:

- ``triglav_rbn``, the always-on shell on VDD, with the AHB-Lite registers, the bypass, the clamps, the power sequencer and the head of the test segment;
- ``rbn_core``, the hardened partition on the switched supply VDD_SW, with the view buffer of twelve SRAMs and all the rebinning logic.

The ports and registers are specified in the Interface note. This note gives the structure, the sizes and how they were derived.

Rates and sizes
---------------

- A reading is 24 x 64 samples of 16 bits: 1,536 samples, sent as 384 beats of 64 bits.
- At 0.25 s per rotation and 9,216 readings per rotation, 36,864 readings/s arrive. That is 0.157 beats or 0.629 samples per 90 MHz cycle.
- One view of 48 x 128 samples (6,144 samples, 1,536 beats) is made for every four readings, one of each focal position, so output samples equal input samples. The output need is 0.63 samples per cycle in total.
- Each lane peaks at one output sample per cycle and must sustain 0.75, which alone is 19% above the need. ``LANES`` can be 1 to 3, and we set it to 1 from the first synthesis (Cell count and lanes below).
- The view buffer holds 64 readings, a ring of 64 slots of 384 words, which is 24,576 words of 64 bits. Twelve 2048 x 64 SRAMs hold exactly that.

Largest view span
~~~~~~~~~~~~~~~~~

A view reads the readings from its base ``B`` to ``B + 4 * SPAN - 1``, where ``SPAN`` is the number of focal cycles that it covers. The tables give the view position of every column as ``VIEW_OFF + FOCAL_VIEW``, which the geometry clamps to ``256 * (SPAN - 1) - 1``, so the integer part ``mi`` is at most ``SPAN - 2`` and the later tap reading is at most ``B + 4 * (SPAN - 1) + 3``. ``SPAN`` is a 4-bit field limited to 15, so the largest span is 60 readings. It covers the fan-angle spread of the group plus the two-reading kernel. The window then keeps one focal cycle (four readings) free, so the writer can fill the next view's readings while the current view is read and never waits for the lanes at the sustained rate.

Cell count and lanes
~~~~~~~~~~~~~~~~~~~~

``LANES`` is the value, of 1 to 3, that brings the synthesized cells of both levels nearest 32,000. We synthesized ``rbn_core`` with one and with two lanes in the flow's hierarchical synthesis (``make synth``, ABC buffers left out of the count):

=========== ============ ============ ============
``LANES``   rbn_core     triglav_rbn  Total
=========== ============ ============ ============
1           33,565       3,305        36,870
2           46,163       3,305        49,468
=========== ============ ============ ============

One lane comes nearest, so ``LANES`` = 1. Three lanes were not synthesized, because they would be further still and the scheduler model shows that they miss 0.75 samples per lane (Throughput below). With one lane, the lane itself is the whole output, and it sustains 0.98 samples per cycle in the bench's workload run, against the 0.63 that the rotation needs and the 0.75 that a lane must sustain. The lanes, the geometry and the packer are each larger than the plan's estimates (the lane's multipliers, the geometry's table lookup per lane and the packer's row buffers), which is why one lane lands where the plan expected two.

Units
-----

======================== ============= ================================================================
Unit                     Level         Function
======================== ============= ================================================================
AHB-Lite slave           triglav_rbn   shell registers on ``hclk``, start of core accesses
Register bridge          triglav_rbn   four-phase request and acknowledge to the core's register bus
Stream select            triglav_rbn   input register, bypass, routing per reading, output select, output register
Clamps                   triglav_rbn   one AND gate on every ``rbn_core`` output
Power sequencer          triglav_rbn   board switch handshake, core clock gate, core reset, clamp control
Shell SIB                triglav_rbn   segment insertion bit in front of the core's segment
Input writer             rbn_core      reading checks, (bank, address) of each beat, write queue, high-water mark
Ray geometry             rbn_core      taps and weights of every output sample, from the tables
Bank scheduler           rbn_core      one-cycle grant of banks to the writer and the lanes' taps
View buffer              rbn_core      twelve bank slices (command and read registers, SRAM, tap select), tap buses
Interpolation lanes      rbn_core      ``LANES`` bilinear lanes
Output packer            rbn_core      per-lane row FIFOs, raster order, 64-bit beats
Core registers           rbn_core      register bus slave, tables, control and status
Memory BIST              rbn_core      one March C- engine per bank
Core segment             rbn_core      twelve bank SIBs and their test data registers
======================== ============= ================================================================

SRAMs, clock gates, clamps and synchronizers sit behind the wrappers ``rbn_sram_bank``, ``rbn_clock_gate``, ``rbn_iso_and``, ``rbn_sync`` and ``rbn_reset_sync``, so that scripts find them by query. The bank wrapper ties ``A_DLY`` to 1 as the datasheet asks and drives ``A_BM`` to all ones, since every write is a whole word.

Data flow
---------

All of the rebinning runs on ``core_clk``.

Input writer
~~~~~~~~~~~~

The writer counts the readings that it accepts (``n``) from 0 at each entry to rebinning. Beat ``w`` of reading ``n`` (row ``y = w / 6``, quad ``q = w mod 6``) goes to slot ``s = n mod 64``:

- bank ``(w + rho) mod 12``, with the rotation ``rho = (K * n) mod 12``
- address ``32 * s + w / 12``

The map is one to one within a reading, since the 384 words of a reading fill 32 words of every bank. Readings ``d`` apart are ``K * d mod 12`` banks apart, across the ring's wrap too, because ``rho`` follows the running count and not the slot. ``K`` must be coprime with 12.

The writer checks the readings (Interface, section Malformed readings) and stalls ``s_axis_tready`` before it would write a reading that is 64 or more ahead of the oldest view not yet finished (the high-water mark).

Bank map and conflicts
~~~~~~~~~~~~~~~~~~~~~~

The four taps of an output sample read the readings ``n0`` and ``n0 + 4`` at channels ``c0`` and ``c0 + 1`` of one row. The two channels lie in one word or in adjacent words, so the taps fall on the banks ``b``, ``b + 1``, ``b + 4K`` and ``b + 4K + 1`` (mod 12). For ``K`` coprime with 12, ``4K mod 12`` is 4 or 8, so the four banks always differ and one sample never waits on itself. Two taps in one word share a read, so a sample needs two to four reads. Conflicts arise only between lanes and with the writer.

Ray geometry
~~~~~~~~~~~~

For every output sample the geometry computes, from the tables, the two readings, the two channels, their banks and addresses and the two weights (Interface, section Rebinning). Lane ``i`` takes the rows ``v`` with ``v mod LANES = i`` in raster order. With one lane it takes every row. A lane starts a view only when every reading of the view has been written. The lanes may be on different views, and the oldest view that a lane still reads sets the low-water mark for the writer.

Bank scheduler
~~~~~~~~~~~~~~

In each cycle the scheduler grants banks to the writer's head beat and to each lane's head sample:

- The writer takes its bank first.
- The lanes then take, in an order that rotates every cycle, each tap of their head sample whose bank is still free.
- A lane holds the taps already read and moves to its next sample when all are granted.

No sample waits for ever, because the writer uses one bank a cycle and the lane order rotates. The grant loop stays inside the hub, next to the lanes. Only the granted commands travel along the strip, through fixed registers.

A read and a write of one word never meet: the writer never writes a slot that a started or pending view needs, and a bank takes one access a cycle.

Banks and tap buses
~~~~~~~~~~~~~~~~~~~

A bank's command and write data are registered at the bank. The SRAM reads in one cycle, and its output is registered right at its ``A_DOUT`` pins with no logic between, because the slow-corner clock-to-output of the macro is 9.0 ns of the 11.1 ns period. The macro also needs about 1.1 ns of hold on ``A_DIN`` and 0.85 ns on ``A_ADDR`` at the slow corner. Each bank's interface registers (command, write data, BIST and read data) are therefore clocked from a late branch of the tree, planned at about 0.8 ns after the macro's clock pin at the slow corner, so as to meet that hold without delay cells and give the read path the same time. Section Clock trees gives each bank's branch as built.

Each lane has four 16-bit tap buses. The 16-bit sample of a tap is selected at its bank, so the strip carries 8 x 16 wires of read data rather than 12 x 64. The buses are AND-OR chains along the channel into a register in the hub. The read latency from grant to lane is fixed and equal for every bank.

Lanes and packer
~~~~~~~~~~~~~~~~

A lane forms the bilinear result of its four taps in exact integer arithmetic (Interface, section Rebinning) over a pipeline of multiply stages. The packer keeps a row FIFO for each lane, restores raster order, and sends 12 beats a row and 1,536 beats a view with ``m_axis_tlast`` on the last.

Throughput
~~~~~~~~~~

We chose ``K`` and checked the lane rate with the scheduler model of the reference model package (``make model`` runs ``tb/rbn_model_sched.sv``). It applies the rules above cycle by cycle to 26 sets of tables: 20 fan-to-parallel geometries (``SPAN`` of 2 to 15, a group of 24 channels of an equiangular detector at 0 and 22 degrees, both directions of rotation) and 6 random ones. The writer is loaded at the sustained rate (0.157 beats a cycle) and at the full rate that the window allows. The model leaves out the packer, the geometry pipeline and the read latency, so the bench's figure will be somewhat lower.

=== ========================== ===================================================
K   Denied taps, LANES = 2     Lane samples per cycle, full rate, steady state
=== ========================== ===================================================
1   188,942                    0.902 mean, 0.881 worst (fan), 0.717 (random)
5   178,908                    0.902 mean, 0.879 worst (fan), 0.706 (random)
7   245,591                    0.884 mean, 0.840 worst (fan), 0.711 (random)
11  264,590                    0.860 mean, 0.763 worst (fan), 0.709 (random)
=== ========================== ===================================================

``K`` = 5 has the fewest conflicts with two lanes. With one lane, the setting that was chosen later, ``K`` = 1 and ``K`` = 5 lie within 1% of each other (72,406 and 73,113 denied taps) and give the same lane rate (0.938 on the fan geometries), so ``K`` stays 5. With two lanes every fan geometry sustains at least 0.879 samples per lane and cycle, 17% above the 0.75 that each lane must sustain. Random tables, which point each column at an unrelated channel and are no real geometry, fall to 0.706. Three lanes collide more often and sustain only 0.61 to 0.68 per lane at the full rate for every ``K``, so ``LANES`` = 3 would miss the lane goal whatever its cell count. The model also checked every residue of the rotation and the slot exhaustively: no two taps of one sample fall on one bank, and no two words of a 64-reading window share a bank word, for every ``K`` coprime with 12.

The bench's workload run (``+test=workload``, ``SPAN`` = 15, input at the full rate) measured 0.9814 output samples per cycle with one lane in steady state, from the first beat of the second view to the last beat of the last view. The model gives 0.938 for one lane on the fan geometries.

The running count must be kept modulo 12 (or wider) for the rotation, and never taken from a counter that wraps at a power of two, because ``2^14 mod 12 = 4`` would break the spacing of the banks at the wrap.

Partition budgets
-----------------

``rbn_core`` is timed alone with budgets on its ports, counted from the mean clock arrival like the top's. We split each path across the boundary so that the shell keeps what its own logic needs:

================================================ ============ ============ ==================================================
Ports                                            In (ns)      Out (ns)     Reason
================================================ ============ ============ ==================================================
``s_axis_*``, ``m_axis_*``, ``reg_rebin``        5.0          5.5          the shell's register, gate and about 300 um of route take about 2 ns on the way in, and its clamp, source select and skid enable about 3 ns on the way out, of the 10.811 ns left after uncertainty
``ijtag_*``                                      25.0         25.0         the top's 22 ns plus 3 ns to cross the shell
every port in scan shift                         25.0         25.0         as ``ijtag_*``, at 20 MHz
================================================ ============ ============ ==================================================

The register bus is asynchronous to ``core_clk`` and gets bounds instead of budgets. The shell raises ``reg_req`` with the write flag, address and data on one ``hclk`` edge and holds them, and the core takes them two ``core_clk`` cycles after its synchronizer's first stage has seen the request. The core bounds ``reg_*`` inputs to its first register at 6.0 ns and its ``reg_*`` outputs at 5.0 ns, and the top bounds the whole crossing at one period of the receiving clock. Every input is driven by ``sg13g2_buf_4``, and every output sees 20 fF (a clamp input and about 100 um of route).

Always-on shell
---------------

Bypass and output select
~~~~~~~~~~~~~~~~~~~~~~~~

The input beat is registered in the shell, routed per reading to the bypass register or to the core, and the output is taken from the bypass or the core through an output register. Both stream registers are skid buffers, so ``s_axis_tready`` is a register output and no combinational path runs from ``m_axis_tready`` to ``s_axis_tready``. The latency port to port is three cycles. While the core is on, the output changes source only between readings and views. Once the clamps are set it leaves the core at once, and the input discards the rest of a reading that was routed to the core, so a lost domain never stalls either stream.

Clamps
~~~~~~

Every ``rbn_core`` output passes through ``rbn_iso_and`` (a plain AND gate in an always-on row) before anything in the shell reads it. Every core output is an active-high level, with no toggle encoding, so 0 is the safe value. The clamps are enabled from the clock domain that reads the clamped signal:

- The stream outputs and ``reg_rebin`` are read by the shell's stream logic on ``core_clk``. Their clamp enable is a ``core_clk`` register, fed from the sequencer through a synchronizer, and ``hresetn`` does not reset it. Its output changes only at a ``core_clk`` edge, so the skid registers and the source select never see a core signal fall part way through a cycle.
- ``reg_ready``, ``reg_ack``, ``reg_rdata``, ``reg_busy`` and ``scan_out`` are clamped by the sequencer's ``hclk`` output.
- ``ijtag_so`` is clamped by the shell SIB's hold, on ``tck``.

The core reset is asserted only once the stream clamps are set, on power down, on ``hresetn`` and on a fall of ``pwr_sw_ack`` alike. The sequencer's reset request is ANDed with the ``core_clk`` clamp state.

Register bridge
~~~~~~~~~~~~~~~

AHB-Lite on ``hclk`` reaches the core's registers through a four-phase request and acknowledge handshake whose idle level is 0 on both sides, so a clamp or a reset of either side leaves it idle. The request, address, write flag and write data are held while the request is 1. The core raises a ready level once its reset has ended and its request synchronizer has shown the request at 0. The second condition keeps a write that the shell has already ended with ERROR from landing when a core reset is shorter than the synchronizer. The shell starts a core access only while the synchronized ready level is 1, and ends an outstanding access with ERROR if it falls.

Power sequencer
~~~~~~~~~~~~~~~

The sequencer runs on ``hclk`` with ``hresetn``. It raises ``pwr_sw_req`` only while the synchronized ``pwr_sw_ack`` is low, so a stale acknowledge from an earlier cycle is never taken. Power up asserts ``pwr_sw_req``, waits for the acknowledge with a timeout, enables the core clock, holds the core reset, opens the clamps and releases the reset one cycle later. Power down needs the core idle and the shell SIB closed. It sets the clamps, asserts the reset, stops the clock, drops ``pwr_sw_req`` and waits for ``pwr_sw_ack`` to fall. If ``pwr_sw_ack`` falls while the core is on, the clamps and then the reset are applied at once and ``ERROR.PWR_LOST`` is set. ``hresetn`` clears the sequencer to ``OFF``, which sets the clamps, asks for the core reset and stops the clock, but not the request register while ``pwr_sw_ack`` is 1. Out of reset, the sequencer finds the request still up, passes ``CLAMP`` and ``RELEASE`` and drops it, as in a normal power down. The states and their encoding are in the Interface note.

Test mode
~~~~~~~~~

While ``test_mode`` is 1 the sequencer's outputs are overridden: ``pwr_sw_req`` stays 1, the clamps stay open, the core clock gate is enabled and the core reset follows ``core_rst_n`` alone. The domain is powered by the normal sequence before ``test_mode`` rises, and ``hresetn`` is asserted after it falls. Scan shift therefore never switches the supply or resets the core's chains.

Clocks, resets and crossings
----------------------------

=========== ============= ============================ ==========================================
Clock       Period        Scan shift                   Used by
=========== ============= ============================ ==========================================
core_clk    11.111 ns     50 ns                        streams, bypass, whole core, BIST engines
hclk        13.333 ns     50 ns                        AHB-Lite, register files, power sequencer
tck         50 ns         50 ns                        1687 network in both levels
=========== ============= ============================ ==========================================

The three clocks are mutually asynchronous. Each domain has its own reset, asserted asynchronously and released through ``rbn_reset_sync``. The core gets ``core_clk`` through one clock gate in the shell. The core's ``core_clk`` logic is reset by the AND of ``core_rst_n`` and the sequencer's core reset. Its ``tck`` logic (bank SIBs and test data registers) is reset by the AND of ``ijtag_rst_n`` and the same sequencer reset, released on ``tck``, so it starts in a known state after every power up. What a reset of one domain alone does at the ports is given in the Interface note, section Clocks and resets.

The crossings are:

- the register bridge (request, address and data into ``core_clk``; acknowledge, read data and ready into ``hclk``), with the address and data qualified by the synchronized request and the read data by the synchronized acknowledge;
- ``reg_busy`` into ``hclk``, from a ``core_clk`` register, so that no handover of its terms reaches the synchronizer as a low pulse;
- the sequencer's clamp request and clock enable into ``core_clk``;
- the BIST start bits into ``core_clk`` and the BIST status into ``tck``, the failing address qualified by the done bit;
- ``pwr_sw_ack`` into ``hclk``;
- the sequencer's state into ``tck`` (the SIB hold) and the shell SIB's state into ``hclk``.

Clock trees
~~~~~~~~~~~

Each clock enters at its port on the west edge. ``hclk`` stays in the shell. ``core_clk`` passes the shell's clock gate into the partition, whose own tree gives each bank's interface registers the late branch of Banks and tap buses, and ``tck`` reaches the shell SIB and the core's segment. The partition comes to the top's tree builder as a macro sink, whose views give the arrival of its earliest and latest sink (``min_clock_tree_path`` and ``max_clock_tree_path``). The builder balances the shell's registers to the latest one, a bank's late branch, which leaves them behind the partition's mean arrival. Both levels count their port budgets from the mean arrival of their own registers, so the budgets of a path across the boundary add up only when the two means agree. The top's clock tree step brings them together (``flow/backend/partition_latency.tcl``):

- The shell's clock gate (``sg13g2_slgcp_1``, the kit's only size) would drive the partition's clock pin, 0.15 pF, at a slew of 1.09 ns at slow, while the partition's views are written with an ideal edge at that pin. A ``sg13g2_buf_16`` beside the gate drives the pin.
- The partition's views stage writes its mean arrival at each corner beside the views. Once the top's tree is built, delay buffers come off the shell's branch until the shell's mean arrival at slow is within 0.05 ns of the partition's.

For the gap that flat timing can still show, the flow repairs hold at the stream, 1687 and scan inputs against a minimum delay of -0.2 ns (``constraints/triglav_rbn.sdc``). In ``func_on`` the top's own sign-off, which times the partition by its views, has 1.483 ns of setup margin at slow and 0.134 ns of hold margin at fast. Timed flat, the block has 0.062 ns of setup margin at slow and 0.029 ns of hold margin at fast, the same as the partition's own sign-off (``runs/release_1_3.rst``).

The arrivals below are from the block's clock port to each sink, without OCV derates, on the final netlists and sign-off's extraction of both levels, timed flat (``make flat-timing`` on the release 1.3 build, ``runs/release_1_3.rst``). The partition's figures in parentheses count from the first cell on its own clock pin, as its views do. All figures are in ns.

======== ============ ===== ======================= ========= ======================= =========
Clock    Sinks        Count Slow min / mean / max   Slow skew Fast min / mean / max   Fast skew
======== ============ ===== ======================= ========= ======================= =========
core_clk shell        429   4.653 / 4.807 / 4.844   0.191     2.078 / 2.149 / 2.167   0.089
core_clk partition    7,410 4.056 / 4.754 / 5.474   1.419     1.876 / 2.169 / 2.445   0.570
         from its pin       (3.286 / 3.984 / 4.705)           (1.526 / 1.820 / 2.096)
core_clk both levels  7,839 4.056 / 4.757 / 5.474   1.419     1.876 / 2.168 / 2.445   0.570
hclk     shell        155   0.496 / 0.500 / 0.510   0.015     0.207 / 0.211 / 0.219   0.012
tck      shell        9     2.934 / 2.935 / 2.936   0.002     1.303 / 1.304 / 1.304   0.002
tck      partition    326   2.705 / 2.869 / 2.934   0.229     1.268 / 1.341 / 1.374   0.106
         from its pin       (2.277 / 2.440 / 2.505)           (1.073 / 1.146 / 1.179)
tck      both levels  335   2.705 / 2.870 / 2.936   0.231     1.268 / 1.340 / 1.374   0.106
======== ============ ===== ======================= ========= ======================= =========

The partition's ``core_clk`` sinks include the banks' clock pins, which are the earliest, and the late branches, which are the latest, so its spread is by design. Without the banks and their branches its mean is 4.590 ns at slow. On ``core_clk`` the shell's mean stands 0.053 ns behind the partition's at slow and 0.020 ns ahead at fast. The flow balances the two means at slow to 0.05 ns on its own parasitics after the tree, so the extracted gap is 3 ps over that target. On ``tck`` the shell stands 0.067 ns behind at slow and 0.038 ns ahead at fast. The partition's means from its own pin at slow (3.984 ns on ``core_clk`` and 2.440 ns on ``tck``) lie within 0.013 ns of the 3.987 and 2.453 ns that its views stage wrote (``rbn_core_slow_latency.txt``), so the views and the block agree.

Skew among the port registers of each interface:

=========== =========== ======= =========== ===========
Interface   Clock       Count   Slow (ns)   Fast (ns)
=========== =========== ======= =========== ===========
s_axis      core_clk    165     0.044       0.023
m_axis      core_clk    165     0.064       0.038
ahb         hclk        110     0.014       0.011
ijtag       tck         230     0.235       0.106
=========== =========== ======= =========== ===========

The 1687 registers lie in both levels, and their skew is nearly all the partition's own (0.229 ns at slow). Each bank's late branch clocks its interface registers 0.228 to 1.060 ns after the bank's ``A_CLK`` at slow (0.123 to 0.432 ns at fast):

====== ================== ==================== ====================
Bank   ``A_CLK`` at slow  Registers after it   Registers after it
                          at slow              at fast
====== ================== ==================== ====================
0      4.281              0.784 to 0.846       0.328 to 0.362
1      4.283              0.764 to 0.814       0.319 to 0.361
2      4.056              0.813 to 0.844       0.338 to 0.367
3      4.122              0.519 to 0.558       0.234 to 0.263
4      4.513              0.228 to 0.275       0.123 to 0.171
5      4.573              0.707 to 0.748       0.298 to 0.332
6      4.694              0.751 to 0.780       0.312 to 0.333
7      4.383              0.917 to 0.938       0.385 to 0.398
8      4.269              1.017 to 1.060       0.405 to 0.432
9      4.321              0.727 to 0.759       0.317 to 0.346
10     4.145              0.692 to 0.746       0.275 to 0.310
11     4.203              0.607 to 0.675       0.240 to 0.276
====== ================== ==================== ====================

Ten banks lie between 0.519 and 0.938 ns at slow, around the planned 0.8 ns. Bank 8 is later, at 1.017 to 1.060 ns, and bank 4 earlier, at 0.228 to 0.275 ns. The partition's sign-off meets setup and hold at every corner on every bank, these two included.

Modes
-----

=========== ====================================== ===========================================
Mode        Clocks                                 Held
=========== ====================================== ===========================================
func_on     core_clk 90, hclk 75, tck 20 MHz       ``test_mode`` 0, ``scan_en`` 0
func_off    as func_on, core clock gate off        ``test_mode`` 0, ``scan_en`` 0, clamps set
scan_shift  every clock 20 MHz                     ``test_mode`` 1, ``scan_en`` 1
mbist       core_clk 90, tck 20, hclk 75 MHz       ``test_mode`` 0, ``scan_en`` 0, BIST port selected
=========== ====================================== ===========================================

``rbn_core`` has func_on, scan_shift and mbist. The clock names in the constraints equal the port names in every mode.

Test
----

- Scan chains stay within one power domain: chains 0 and 1 in the shell, chains 2 to 9 in the core, on ``scan_in[9:0]`` and ``scan_out[9:0]``. The clock gate has a test enable. A chain that changes clock gets a lockup latch, and no chain ends on the first stage of a synchronizer.
- Memory BIST runs at 90 MHz. Each bank has its own March C- engine on its ``A_BIST`` port, reached from the chip's TAP through the 1687 segment: the shell SIB opens the core's segment, and inside the core each bank has its own SIB and test data register. A march starts only while rebinning is disabled, no view is pending or being emitted and the bank's own march is not running. A march on another bank does not refuse it. A finished march leaves the window empty. The engine holds the memory enable low in the cycle before and after ``A_BIST_EN`` changes, as the datasheet asks.
- The shell holds its SIB closed, and the core's ``ijtag_so`` clamped, whenever the core is not on and until the core's ``tck`` reset has ended. The hold reaches the SIB through a ``tck`` synchronizer and takes effect only outside Shift-DR.

Floorplan
---------

The die is a 4:1 strip with north up, between the detector front end (north) and the link framer (south). For the trial we take about 7.13 x 1.78 mm: (5.90 mm2 of SRAM + about 0.72 mm2 of cells) / 0.52, in a 4:1 ratio. The outline is fixed at RTL freeze from the measured cell area.

================== ============================ =========================== ==================================================
Region             x (um)                       y (um)                      Contents
================== ============================ =========================== ==================================================
Shell (VDD)        0 to about 280               full height                 AHB-Lite, bypass, clamps, sequencer, SIB, shell scan
VDD band           shell to east end            top 40                      VDD rails and the five VDD tap landings, no cells
rbn_core (VDD_SW)  about 290 to east end        0 to the band               all switched logic and SRAMs
Hub                core's west end, about 2,000 full core height            writer, geometry, scheduler, lanes, packer, registers
Bank array         east of the hub              two rows                    6 banks north (R0) and 6 south (MX), pins facing the centre
Central channel    along the bank array         about 450 between the rows  bank registers, tap buses, BIST engines
================== ============================ =========================== ==================================================

The bank array sits east of the hub, so the hub stays next to the shell and both streams. The channel carries about 450 east-west signals at the hub end (128 tap-bus wires, about 170 command wires, 64 write-data wires, and test), which is under half of its Metal3 tracks, so the crossbar needs no Metal5 over the SRAMs. The input stream enters on the north edge and the output leaves on the south edge, both over the shell in the west third. AHB-Lite, test and the power handshake sit on the west edge.

Power grid
~~~~~~~~~~

- Signals use Metal1 to Metal5. The grids use Metal5 (horizontal) and TopMetal1 (vertical). TopMetal2 is the chip's.
- ``rbn_core`` has VDD_SW and VSS. Metal5 stripes cross each SRAM's Metal4 supply pins. VDD_SW enters at four chip taps on the south edge, which land on the core's TopMetal1 stripes.
- The shell and the VDD band have VDD and VSS. VDD enters at five taps, the westmost directly over the shell and the rest along the band. VSS enters at five taps along the strip, the westmost over the shell and the rest on the core's TopMetal1 VSS stripes. The shell's VSS and the core's VSS are joined in metal at the core's west edge. With a tap of each rail over the shell, little current crosses between the levels.
- The static drop limit is 2% at 1.25 times the workload's power. Drop scales with current, so at the workload's power it is 1.6%. The drops of the two levels add, and we give ``rbn_core`` 1.2% and ``triglav_rbn`` 0.4%.
