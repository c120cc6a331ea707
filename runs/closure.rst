Worst paths and pins by class
=============================

``rbn_core`` ends its whole sign-off run on the build of ``runs/clean_rebuild.rst`` in SIGNOFF PASS. ``triglav_rbn`` was read first on the build of ``runs/top_join.rst``, and again after it was rebuilt with its clock tree balanced to the partition (``runs/clock_balance.rst``), where its whole run ends in SIGNOFF OPEN with only the two drop items under ``tool:`` rows. We read the worst paths and pins of every class on those final databases, to record what limits each margin now and what would give more if it were needed. The top's rebuild is the one change made from these readings. No target, budget or bound was changed.

Sessions
--------

Sign-off's timing folders hold every endpoint's worst slack (``sta.tsv``) but full reports of only five paths per path group (``setup.rpt``, ``hold.rpt``). We therefore timed both levels again in OpenSTA with ``scripts/worst_paths.tcl``, one session for each mode at the slow and the fast corner, 14 sessions in all, four at a time on one thread each. A session reads sign-off's ``layout/final.v`` and ``parasitics/CORNER.spef`` of its level, the kit's Liberty of the corner (for the top also ``rbn_core_slow.lib`` or ``rbn_core_fast.lib`` of the partition's final views), and ``constraints/LEVEL.sdc`` with ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``clock_tree_built`` set as sign-off sets them. Clocks are propagated, OCV and the recovery and gating checks are on, and the SPEF is read again after the SDC, as in sign-off's ``sta.tcl``.

::

    WORST_LEVEL=rbn_core WORST_MODE=func_on WORST_CORNER=slow_1p08V_125C \
      WORST_OUT=build/closure/rbn_core/func_on/slow_1p08V_125C sta -no_init -exit scripts/worst_paths.tcl

A session took 57 to 70 s for ``rbn_core`` and 5 to 9 s for the top. Each writes every endpoint's slack (``slacks.tsv``), the ten worst setup and hold paths in full (``setup.rpt``, ``hold.rpt``), the worst slew and capacitance pins and every driver's fanout without antenna diodes.

Sign-off reads the database in OpenROAD, and two things had to be matched in plain sta:

- The SDC joins hierarchy levels with ``?``, which never matches the escaped ``/`` of a flattened name in sta. The session reads a run-time copy with ``/``, as ``scripts/flat_timing.tcl`` does.
- ``at_mean_arrival`` leaves blocks out of the mean clock arrival and finds them in OpenROAD's database. Without that database, the first session of the top counted ``u_core/core_clk`` and ``u_core/tck`` as register clock pins, took ``u_stream/u_output_buffer/out_data[28]`` and ``u_sib/u_core_reset_track/sync`` as reference pins in place of ``u_clock_enable_sync/q`` and ``u_tck_reset_sync/meta``, and read setup +0.148304 ns at slow against sign-off's +0.135815 ns. The script now names the two block masters to sign-off's ``sdc.tcl``, which the SDC sources, and the reference pins are sign-off's.

With that, every worst slack equals ``report.json`` of sign-off's run to the femtosecond, and so does the worst slack of every check at every endpoint against sign-off's ``sta.tsv`` (299,012 checks in the 14 sessions on the builds of ``runs/clean_rebuild.rst`` and ``runs/top_join.rst``, largest difference 0). The top's rows below are from the same script on the rebuild of ``runs/clock_balance.rst``:

=========== ========== ====== ============ ============
Level       Mode       Corner Setup (ns)   Hold (ns)
=========== ========== ====== ============ ============
rbn_core    func_on    slow   +0.014738    +0.037640
rbn_core    scan_shift slow   +0.014774    +0.037619
rbn_core    mbist      slow   +0.014738    +0.037640
rbn_core    func_on    fast   +3.095828    +0.029276
rbn_core    scan_shift fast   +3.095822    +0.029264
rbn_core    mbist      fast   +3.095828    +0.029276
triglav_rbn func_on    slow   +1.568631    +0.399966
triglav_rbn func_off   slow   +1.568631    +0.399966
triglav_rbn scan_shift slow   +3.576037    +0.399935
triglav_rbn mbist      slow   +1.568631    +0.399966
triglav_rbn func_on    fast   +4.155770    +0.126360
triglav_rbn func_off   fast   +4.155770    +0.126360
triglav_rbn scan_shift fast   +9.285941    +0.126360
triglav_rbn mbist      fast   +4.155770    +0.126360
=========== ========== ====== ============ ============

The kit's bank view is read as shipped. Sign-off's run-time copy differs from it only in the ``A_DOUT`` limit (64 fF in place of 6.4e-14 pF), so timing is the same, and the 768 ``A_DOUT`` pins were read against 64 fF by hand.

Placements and routed lengths below come from sign-off's ``layout/final.def`` of the partition, in its own coordinates.

Setup
-----

In ``rbn_core`` three groups of paths are under 0.8 ns at slow. Every other pair of units has +0.797 ns or more, the next being inside the geometry (``column[0]`` to ``s1_chan_pos[6]``).

=========== ================================================================ ===================
Slack (ns)  Worst path (func_on and mbist at slow)                           Bound
=========== ================================================================ ===================
+0.015      ``u_regs/enable`` to the output ``reg_busy``                     5.0 ns, port bound
+0.062      ``g_bank[0]`` ``dout[6]`` to ``g_lane[0].u_lane/tap[38]``        11.111 ns period
+0.075      input ``reg_addr[3]`` to ``u_regs/reg_rdata[8]``                 6.0 ns, port bound
=========== ================================================================ ===================

In scan shift the tap path runs at 50 ns and drops out, and the two port bounds stay. At fast the worst is +3.096 ns on ``reg_busy``, from ``g_bank[11].u_bist/running``.

reg_busy
~~~~~~~~

``CORE_STATUS.BUSY`` leaves the core unregistered, as the OR of ``enable``, the datapath's busy terms and the twelve engines' ``running``. From ``setup.rpt`` at slow:

::

     3    0.2280    1.1749    1.1662    1.1662 v u_regs/enable$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1    0.0798    1.1247    1.2687    3.8552 v _33_/Y (sg13g2_nand3_1)
     1    0.0230    0.0466    0.4310    4.9840 v wire2584/X (sg13g2_buf_16)
                              5.0000    5.0000   max_delay
                                        0.0147   slack (MET)

The flop sits at x = 304 um, near its port on the west edge, but the OR gates ``_32_`` and ``_33_`` were placed at x = 2,150 and 2,730 um beside the scheduler, where the other busy terms come from. The ``enable`` leg runs east to ``place20188`` (x = 1,041 um) and ``_32_``, on to ``_33_`` and back west through three ``sg13g2_buf_16`` to the port, and the seven nets along it hold 5,491 um of route (901, 1,154, 583, 310, 884, 1,631 and 28 um). Its flop is a ``sdfrbpq_1`` with 228 fF on it, and ``_33_`` is a ``nand3_1``, for which the kit has no larger size. The ECO round repairs setup by sizing alone, with a margin of 0.05 ns (``flow/backend/eco.tcl``). The next start points are the engines' ``running`` flags, from ``g_bank[11]`` at +0.245 ns to ``g_bank[5]`` at +0.722 ns, and ``u_window/in_flight`` at +0.587 ns.

The bound is the partition's share of a crossing into an ``hclk`` synchronizer. The Specification, section Partition budgets, gives the partition 5.0 ns on its ``reg_*`` outputs and bounds the whole crossing at the top by one period of the receiving clock. The top's run sees the partition's Liberty arc of 9.099 ns to ``reg_busy`` and has +3.549 ns on that crossing. Timed flat (``build/flat/final/func_on_slow`` of ``runs/top_join.rst``), the same path reaches the shell's ``u_seq/u_busy_sync/meta`` at 5.341 ns under its 13.333 ns bound, +7.658 ns.

Tap chain
~~~~~~~~~

All ten worst tap paths start at chain link 0 (``g_bank[0]``), whose bank is the westmost of the north row, next to the hub, and run through the AND-OR links of all twelve slices to the lane's tap register:

::

                    0.0379    0.0004    4.9847 ^ g_bank[0].u_slice/u_bank/dout[6]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     1    0.1229    0.7785    0.6811    8.4255 ^ g_bank[2].u_slice/place17110/X (sg13g2_buf_1)
     1    0.1115    1.4342    1.1330   10.0896 ^ g_bank[3].u_slice/_791_/Y (sg13g2_a21oi_1)
     1    0.1783    1.1251    0.9150   12.0327 ^ g_bank[6].u_slice/place16533/X (sg13g2_buf_1)
                    0.1277    0.0002   14.3510 ^ g_lane[0].u_lane/tap[38]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                    0.0351    0.0001   15.0040 ^ g_lane[0].u_lane/tap[38]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                        0.0623   slack (MET)

- The read data register is on the bank's late branch. Its clock arrives 4.985 ns after the edge, and the tap register's 3.893 ns after the next, 1.09 ns of skew against the path. The read that the late branch serves (``A_CLK`` to ``A_DOUT`` to ``dout``) has +1.300 ns at worst (``g_bank[3]`` ``A_DOUT[37]``) and +1.709 ns on ``dout[6]`` of ``g_bank[0]``.
- Three links drive long routes with the smallest cells: ``place17110`` (``buf_1``, 549 um), ``g_bank[3].u_slice/_791_`` (``a21oi_1``, 560 um, 1.43 ns slew) and ``place16533`` (``buf_1``, 627 um), 2.73 ns together. The path had more than the ECO's 0.05 ns margin, so nothing was sized on it.
- ``flow/rbn_core/macros.tcl`` places the banks in the order of their instance names from the hub, but ``g_bank[N]`` is link N of the tap chain, which ``rbn_core.sv`` numbers from the east end of the array (bank 5 first). The chain therefore runs from the hub end eastward. Its end holds the lane's tap register at x = 5,245 um and the lane's 4,780 cells at x = 4,443 to 5,115 um (5% to 95%), in the channel and not in the hub of the Specification, section Floorplan. The lane's paths to the packer have +5.83 ns and the scheduler's to the lane +5.68 ns, so this costs nothing now.

Register bus read
~~~~~~~~~~~~~~~~~

The address reaches ``reg_rdata`` through the table decode of ``u_regs``, whose 7,564 cells spread over x = 316 to 1,296 um:

::

     5    0.0827    0.7728    0.6803    0.8413 v u_regs/_05587_/Y (sg13g2_nand2_1)
     6    0.0569    1.1511    0.9923    2.2563 ^ u_regs/_08160_/Y (sg13g2_nor3_1)
     8    0.1688    1.0597    1.0067    3.9620 ^ u_regs/place17830/X (sg13g2_buf_1)
                              6.0000    6.0000   max_delay
                                        0.0754   slack (MET)

A ``buf_1`` drives eight loads and 169 fF, and a ``nor3_1`` six loads at 1.15 ns slew. Against its bound of 6.0 ns (the same section of the Specification) the path has +0.075 ns, above the ECO's margin. Flat, the whole crossing from ``u_bridge/reg_addr[2]`` to ``u_core/u_regs/reg_rdata[8]`` has +4.588 ns against its 11.111 ns bound (``build/flat/final/func_on_slow``).

Top
~~~

On the build of ``runs/top_join.rst`` the top's setup at slow was +0.136 ns, from ``s_axis_tvalid`` into ``u_stream/u_input_buffer/skid_data[45]`` (budget 4.4 ns). That path carried six ``dlygate4sd3_1`` hold cells, 3.82 ns of its delay at slow, which the flow had put there by repairing hold on the stream inputs against a minimum input delay of -0.5 ns for flat timing. The -0.5 ns stood for the gap between the shell's clock arrival and the partition's (Specification, section Clock trees). That gap came from the top's clock tree step, which was the cheap cause, and ``runs/clock_balance.rst`` closes it and repairs against -0.2 ns. On that build the top's setup at slow is +1.569 ns, from ``m_axis_tready`` into ``u_stream/u_output_buffer/skid_data[53]``, through one hold cell:

::

                              5.0000   10.0936 v input external delay
     1    0.0034    0.0280    0.0042   10.0977 v m_axis_tready (in)
     1    0.0040    0.0634    0.6208   10.7185 v hold2644/X (sg13g2_dlygate4sd3_1)
                                        1.5686   slack (MET)

In scan shift the worst is the ``reg_busy`` crossing above (+3.576 ns).

Hold
----

``rbn_core`` holds +0.029 ns at fast, on the bank interface: the BIST address register ``bist_addr_q[7]`` of ``g_bank[5]``, which the late branch clocks after its engine (+0.0293 ns), then ``A_BIST_DIN[62]`` of ``g_bank[0]`` (+0.0301 ns), ``A_DIN[60]`` of ``g_bank[5]`` (+0.0305 ns) and seven more ``A_DIN`` and ``A_BIST_DIN`` pins within 0.003 ns. At slow the worst is +0.038 ns, a scan link from ``g_bank[3]`` ``bist_din_q[63]`` to ``g_bank[5]`` ``wdata_q[0]/SCD`` through ``hold25661``. The ECO repairs hold to 0.03 ns (``flow/backend/eco.tcl``), so these are at the repair target and no path is short of it on its own.

The top held +0.034 ns at fast on the build of ``runs/top_join.rst``, from the partition's ``m_axis_tdata[44]`` into ``u_stream/u_output_buffer/skid_data[44]``, where the partition launched about 0.46 ns ahead of the shell's capture. With the trees balanced the top holds +0.126 ns at fast in every mode, from ``ahb_hwdata[7]`` into ``u_ahb/timeout[7]``, and +0.400 ns at slow. Flat, hold stays at the partition's +0.029 ns.

Electrical
----------

No pin is over a limit in any mode or corner at either level. The worst at slow, for the top on the build of ``runs/clock_balance.rst`` (on that of ``runs/top_join.rst`` they were ``partition_diode_230/A`` at 1.528 ns and ``out_data[49]`` at 243.1 fF):

=========== ============ =============================================================== ====================
Level       Check        Pin                                                             Value (limit)
=========== ============ =============================================================== ====================
rbn_core    slew         ``g_bank[9].u_slice/u_bank/u_sram/A_ADDR[9]``                   0.5486 ns (0.5952)
rbn_core    capacitance  ``u_scheduler/cmd_write_data[19]$_DFF_PN0_/Q``                  273.8 fF (300)
rbn_core    capacitance  ``g_bank[10].u_slice/u_bank/u_sram/A_DOUT[19]``                 12.7 fF (64)
rbn_core    fanout       3,595 drivers, clock tree leaves among them                     8 (8)
triglav_rbn slew         ``partition_diode_247/A``                                       1.529 ns (2.507)
triglav_rbn capacitance  ``place2282/X``                                                 242.9 fF (300)
triglav_rbn fanout       289 drivers                                                     8 (8)
=========== ============ =============================================================== ====================

Fanout leaves out antenna diodes, as sign-off does: ``u_ijtag/place17820`` has 8 loads and 24 diodes. At fast the partition's worst slew is 0.190 of 0.380 ns on the same bank pin.

The worst slews are on bank address pins. Only the banks' output registers are moved to their pins (``flow/rbn_core/bank_registers.tcl``), and the command, write data and BIST registers stay where placement left them, so ``addr_q[9]`` of ``g_bank[9]`` drives 268 um (188 um of Metal5) to its pin. The worst loads are long Metal5 nets across the array: ``cmd_write_data[19]`` of the scheduler drives 1,021 um (906 um of Metal5), a ``buf_1`` (``place20159``) 1,184 um at 273.2 fF, a hold cell (``hold23399``) 965 um at 272.0 fF, and ``addr_q[1]`` of ``g_bank[11]``, placed at x = 5,692 um and 570 um west of its bank, 964 um at 263.7 fF.

Antenna
-------

Sign-off's antenna check finds no net at either level. At the top it leaves the inputs of ``rbn_core`` out, since the partition's LEF has no gate area. ``make antenna-strict`` on the top's GDS (``runs/top_join.rst``, ``build/own/antenna/antenna.txt``) covers them and stands with four gates over the limit of 200, which may stand up to 220:

::

    STANDS gate in rbn_core (103.61, 246.66) um: ratio 202.1 from Metal2 on (limit 200, stands up to 220)
    STANDS gate in rbn_core (5698.09, 1076.34) um: ratio 200.3 from Metal3 on (limit 200, stands up to 220)

Neither flop has a diode on its inputs. The scan input of ``u_packer/m_axis_tlast`` is a scan link of 980 um (227 um of Metal2 and 754 um of Metal3). Its Metal2 alone, at 0.2 um, is 45.4 um2, 201 times the pin's gate area of 0.2262 um2, which fits the ratio from Metal2. ``g_bank[8].u_slice/u_bank/addr_q[10]`` has a data net of 335 um and a scan net of 241 um, both mainly Metal3, and which of the two carries the marker was not resolved.

DRC
---

Both levels have no marker: 590 rules at the partition and 862 at the top (``report.json``). What the count does not cover is listed by sign-off: the kit's extra rules at the partition (``decks.extra_rules`` is false above 10,000 cells), density at both levels, the inside of the banks, and at the top the partition, read as a black box once its own run has passed.

IR drop
-------

The partition reads 0.670% on VDD_SW (8.04 mV at ``clkbuf_5_9_1_core_clk_regs``, (473.0, 907.7) um) and 0.708% on VSS (8.50 mV at ``g_bank[7]``'s ``hold23660``, (4875.6, 639.0) um), against 1.2%. Sign-off's voltage files show a drop that barely changes along the strip (0.59% to 0.67% worst in each 500 um of x on VDD_SW) and rises across it, with the least drop in each 200 um of y going from 0.26% at the taps' edge to 0.54% at the far edge. About half a percent is therefore the TopMetal1 stripes' run from the four taps of each rail, and the rest is local.

The top reads 0.272% on VDD (3.26 mV at ``hold2903``, (17.0, 831.9) um, west of the shell's tap) against 0.4%. VDD_SW (2.43%) and VSS (1.64%) stand under the two ``tool:`` rows of ``signoff/pending``, with ``make ir-levels`` in their place (``runs/top_join.rst``).

Clock trees
-----------

Flat timing now measures each clock's insertion delay from the block's ports, the skew at every interface, each bank's late branch and the gap between the levels' mean arrivals (``scripts/clock_trees.tcl``). Its figures on the build of ``runs/clock_balance.rst`` are in the Specification, section Clock trees. What limits each:

- ``core_clk`` spreads over 1.639 ns at slow across the block, by design: the banks' clock pins are the earliest sinks and their late branches the latest. Bank 4's branch is 1.31 to 1.34 ns late against about 0.8 ns for the others, which costs nothing at present.
- The shell's and the partition's mean arrivals now agree to 0.056 ns at slow on ``core_clk`` and 0.010 ns on ``tck``. Before the rebuild they were 0.809 and 0.854 ns apart.
- The ``ijtag`` port registers spread over 0.294 ns at slow, the partition's own ``tck`` tree. The 22 ns budgets of that interface leave this without effect.

Candidates
----------

None of these was applied. The estimates are read from the reports above and were not checked by a build. One more, fewer hold cells on ``s_axis_tvalid``, was made at its cause in the top's clock tree (``runs/clock_balance.rst``).

========================================= ======================================== ================================================
Change                                    Evidence                                 Expected effect and cost
========================================= ======================================== ================================================
Wider partition bound on ``reg_busy``     flat crossing +7.658 ns of 13.333 ns,    setup then limited by the tap path (+0.062 ns),
                                          the top's own run +3.549 ns              with a stated budget changed
Wider partition bound on ``reg_*`` inputs flat crossing +4.588 ns of 11.111 ns     the bus read leaves the worst three
Final OR of ``reg_busy`` at its port      5,491 um of route from a flop 304 um     about +0.25 ns, then limited by ``running`` of
                                          away                                     ``g_bank[11]``, with an ECO placement step
Read data registers 0.6 ns earlier        tap path +0.062 ns after 1.09 ns of      about +0.65 ns on both, but the Specification
                                          skew, read +1.300 ns                     puts them on the late branch, and their scan
                                                                                   links hold +0.126 ns at fast
ECO setup margin above 0.05 ns            ``buf_1``, ``a21oi_1`` and ``nor3_1``    sizing where the kit has a larger cell
                                          drivers on the tap and bus paths
Bank input registers at their pins        slew 0.549 of 0.595 ns, address nets up  shorter nets, and less hold delay on inputs that
                                          to 964 um                                hold +0.03 ns
Diode at the two flops                    ratios 202.1 and 200.3, no diode on      ``antenna-strict`` under 200, or a shorter scan
                                          either flop's inputs                     link for the packer's flop
========================================= ======================================== ================================================

The bank order against the tap chain is a departure from the plan rather than a candidate. The other order starts the chain at the bank farthest from the hub, and its effect on the tap path was not measured.

Not read
--------

- The typical corner, except for sign-off's figures in ``report.json``.
- Flat timing was run again only on the build of ``runs/clock_balance.rst``. The figures of the sections on the partition come from ``build/flat/final`` of ``runs/top_join.rst``, whose partition is the same.
- DRC, the antenna decks and the drop of the partition were not run again. Their figures come from ``report.json``, the voltage files and ``build/own/antenna`` of those runs. The top's are in ``runs/clock_balance.rst``.
- The endpoints behind the top's shared hold cells, and which input of ``g_bank[8]``'s ``addr_q[10]`` has the antenna marker.
- The arcs of the partition's Liberty view: ``report_lib_cell rbn_core`` crashed sta after the session's reports had been written.
