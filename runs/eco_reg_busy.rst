ECO: registered reg_busy
========================

Release 1.0 drives ``rbn_core``'s output ``reg_busy`` from an OR of 21 ``core_clk`` registers, and the shell samples it on ``hclk``. In a drain of two or more views the OR can pulse low while its terms hand over, and the sequencer can then power the domain down under the last view (Design review, R18). The fix registers the output in the partition, as an ECO on release 1.0's final database. This record is the ECO's first build, on this machine (15 cores, 47 GB), and not the release run of 1.1: that run, one ``make signoff`` and ``make handoff`` from a clean clone, has not been made yet.

How it was built
----------------

The build folder started empty. Release 1.0's databases were rebuilt from the committed frozen files of ``0af7124`` with ``make signoff-core`` (18:34 to 21:27 UTC) and ``make signoff-top``, which is the first half of ``make signoff``. Their figures repeat the release: the partition's last extraction in the flow reads ``setup 0.015 ns, hold 0.030 ns``, as in ``runs/release_1_0.rst``. The ECO stages then ran on them from the commits named below, and the sign-off runs and own checks followed by hand in the order that ``make signoff`` uses.

The ECO's files are:

- ``eco/reg_busy_rtl.patch`` and ``eco/reg_busy_tb.patch``, which ``make eco-src`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``;
- ``eco/rbn_core.mk`` and ``eco/triglav_rbn.mk``, the flow settings of each level with the copy and the flow variant ``eco``, so that release 1.0's results stay in ``base``;
- ``eco/reg_busy.tcl``, the scripted stage on the partition's final database;
- ``eco/eco.mk``, the stages, and ``signoff/rbn_core_eco.toml`` and ``signoff/triglav_rbn_eco.toml``.

Nothing under ``rtl/``, ``tb/``, ``constraints/`` or ``flow/`` changed.

The ECO stage
-------------

``make eco-views-core`` synthesizes the patched RTL alone (the netlist that equivalence compares with), copies the partition's ``6_final.odb`` into the ``eco`` folder and runs ``eco/reg_busy.tcl`` on it. The script walks back from the port through the buffers that reach the port alone, and puts one scan flop ahead of the first of them. It takes the clock, reset and scan enable of the nearest register of the same ungated ``core_clk``, the same reset and the same flop type as ``datapath_busy_late[0]``, the busy term's own trailing register, and it stitches the flop into the chain between two such registers that are next to each other in a chain. The script then routes the new register's nets again, with antenna repair, and the flow's final report, extraction and GDS follow. The second build's lines:

::

    reg_busy: 1 port buffers of its own (wire2584)
    reg_busy: first of them wire2584, on net net25348 with 2 loads, driven from _33_ (sg13g2_nand3_1)
    register at (19.68, 975.24) um, 5.67 um from the first buffer, row ROW_257
    clock, reset and scan enable from u_regs/reg_ready$_DFFE_PN0N_ (48.3 um away)
    scan link: u_regs/reg_ack$_DFFE_PN0P_ -> new register -> u_regs/reg_ready$_DFFE_PN0N_
    fill cells removed: FILLER_257_41, ... FILLER_257_75   (18)
    fill cells added: 1
    Nets rerouted: 6
    chain 1: 963 flops
    Extracted timing of 6_final.odb: setup 0.064 ns, hold 0.030 ns

The stage took 11 minutes to the routed database and 25 minutes with the final report, GDS and the views of three corners, each in a session of its own.

First build, and the fix
------------------------

The first build followed the plan's wording: the flop went ahead of the first of the three ``sg13g2_buf_16`` behind the port, beside the scheduler, with D on the OR's output net. Sign-off's equivalence against the resynthesized patched RTL failed it:

::

    FAIL  equiv        5 of 6 items passed, 805 s
            fail registers: 1327 of 7696 registers' next states differ from the synthesised netlist:
            u_regs.chan_offset[0][0], u_regs.chan_offset[0][10], ... and 1322 more

The failing registers were all in ``u_regs`` (chan_offset 624, view_offset 576, written 52, focal_offset 36, focal_shift 32, span 4, reg_rdata, errors, enable). The buffer chain is not the port's alone: the output of the second buffer, ``rebuffer25357``, also feeds ``u_regs/place17135``, the busy term's way into ``CORE_STATUS.BUSY`` and the register write guards. With the flop ahead of the chain those loads read the registered term. The script now walks back only through buffers whose output reaches the port alone, which here is the last one (``wire2584``, 22 um from the port), and D takes the net that the port shares with ``u_regs``. Equivalence then passed (6 of 6). The Design review lists this as E6. The same first run's frozen check also showed that fill cells are not judged by ``placement``, so its ``except`` list holds the new register alone.

The first build also stopped twice before it could be judged. The new flop was set to its row's orientation after its location, which moved a flipped cell down by one row onto its neighbours (``check_placement``: 2 overlaps); the orientation is now set first. And ``make -j 2`` of the ECO and the top's build shared one job server, under which the flow's final stage targets (``do-6_report``, ``do-gds``) ran at once and the top's merge found no DEF. ``make signoff`` now runs the two as separate makes of one job each.

Flat crossings
--------------

``make flat-crossings-bad`` on release 1.0's final netlists fails as it must, on the two busy synchronizers alone:

::

    FAIL top u_seq/u_busy_sync/meta$_DFF_PN1_: D <- u_seq/u_busy_sync/_4_ (sg13g2_inv_2) <- clamp
      u_clamps/u_register_iso/g_bit[34].u_and (sg13g2_and2_1) A <- u_core/reg_busy | core port reg_busy
      <- wire2584 (sg13g2_buf_16) <- rebuffer25357 (sg13g2_buf_16) <- place17137 (sg13g2_buf_16)
      <- logic gate _33_ (sg13g2_nand3_1)
    FAIL top u_stream/u_busy_sync/meta$_DFF_PN1_: (the same path)
    FAIL flat crossings: 2 failed, 3 passed, 2 apart, 69 within one level

On the ECO's final netlists ``make flat-crossings`` passes:

::

    PASS top u_seq/u_busy_sync/meta$_DFF_PN1_: D <- u_seq/u_busy_sync/_4_ (sg13g2_inv_2) <- clamp
      u_clamps/u_register_iso/g_bit[34].u_and (sg13g2_and2_1) A <- u_core/reg_busy | core port reg_busy
      <- wire2584 (sg13g2_buf_16) <- register reg_busy$_DFF_PN0_ (sg13g2_sdfrbpq_1)
    PASS top u_stream/u_busy_sync/meta$_DFF_PN1_: (the same path)
    PASS flat crossings: 0 failed, 5 passed, 2 apart, 69 within one level

Bench
-----

The bench patch extends the ``modes`` run. PWR_ON is cleared while rebinning, the shell SIB is closed, and ENABLE is cleared with three views in flight (two at least are required). The sequencer must stay in ON until the last view has left, every beat of every view is checked against the model, and the sink holds the last beats so that an ``hclk`` edge falls in the cycle after the core hands over the last beat. Two exact checks follow from the RTL: ``pwr_sw_req`` falls at the 11th ``hclk`` edge after the last beat, and the first bypass beat leaves 5 ``core_clk`` cycles after it (``FIGURE power_down_hclk_cycles 11``, ``FIGURE bypass_return_cycles 5``). On the release 1.0 RTL with only the bench patch, ``modes`` fails both, one step early:

::

    BENCH FAIL modes: pwr_sw_req fell 10 hclk edges after the last view, expected 11 (at 814316.8 ns)
    BENCH FAIL modes: first bypass beat 4 cycles after the last view, expected 5 (at 814316.8 ns)

The bench keeps its twelve runs, about 16 s of simulation in all. Its ``hclk`` check catches a busy that falls early but not one that falls two cycles late; the bypass check is exact both ways. Only the falling edge of ``reg_busy`` shows at the ports, and zero-delay simulation cannot show the pulse itself, which the flat crossing check covers.

Results
-------

Sign-off's items of the partition come from its whole run on the ECO (``signoff run signoff/rbn_core_eco.toml -j 8 --record``, started 23:13), as far as it had got when this record was written; the top's timing from ``signoff run signoff/triglav_rbn_eco.toml --only timing`` (its own ``--out``), and the own checks from ``make eco-layout-checks``. Release 1.0's figures are those of ``runs/release_1_0.rst``.

=============================================== ====================== ====================== ===================================
Figure                                          Release 1.0            ECO build              Run
=============================================== ====================== ====================== ===================================
``rbn_core`` setup at slow on ``reg_busy``      +0.015 ns              +4.391 ns              ``rbn_core-eco`` slack, ``func_on``
``rbn_core`` worst setup at slow                +0.015 ns              +0.064 ns (lane tap)   ``rbn_core-eco`` slack
``rbn_core`` worst hold at slow / fast          +0.038 / +0.029 ns     +0.038 / +0.030 ns     ``rbn_core-eco`` slack (fast: mbist)
Scan links into and out of the new register     none                   +0.210 / +0.216 ns     hold at fast, ``mbist`` view
``triglav_rbn`` setup at slow / hold at fast    +1.569 / +0.126 ns     +1.569 / +0.126 ns     ``triglav_rbn-eco --only timing``
Hold into ``u_stream/u_busy_sync`` at fast      (a longer path)        +0.131 ns              ``triglav_rbn-eco --only timing``
``core_clk`` mean arrival in the views, slow    4.034 ns               4.027 ns               ``core_latency.tcl``
Cells added / moved                             n/a                    1 register / 0         ``frozen`` (7 of 7)
Equivalence with the patched RTL                n/a                    6 of 6                 ``rbn_core-eco`` equiv
Crossings, partition                            10 of 10               10 of 10               ``rbn_core-eco`` crossings
Gate simulation, final netlist                  24 of 24               24 of 24               ``rbn_core-eco`` gatesim
Mutants                                         28/30, 18/20           2 of 2 items; three    ``rbn_core-eco`` mutants
                                                                       survivors listed
Static drop, partition, VDD_SW / VSS            0.67% / 0.71%          0.67% / 0.71%          ``rbn_core-eco`` ir (2 of 2)
Power of the partition at the workload          76.60 mW               76.6 mW                ``rbn_core-eco`` ir log
Flat crossings                                  fails on ``reg_busy``  PASS                   ``make flat-crossings``
Scan flush, partition chains                    962 in chain 1         963 in chain 1, PASS   ``make scan-flush``
Scan flush, top with the partition              1,041 shifts, PASS     1,041 shifts, PASS     ``make scan-flush``
Four-state power simulation                     PASS                   PASS                   ``make power-sim``
Utilization, pins, clamps                       52.08%, 0 of 561,      52.08%, 0 of 561,      ``make check-layout``
                                                128 of 128             128 of 128
=============================================== ====================== ====================== ===================================

The setup on ``reg_busy`` now starts at the new register beside the port, 22 um from it, so the port budget of 5.0 ns has 4.39 ns to spare. The partition's worst setup moves to the lane's tap registers, 1.6 ps better than their +0.062 ns in release 1.0. The hold into ``u_stream/u_busy_sync`` at fast is read on the top's timing with the ECO's fast view, which gives ``reg_busy`` 1.951 ns from ``u_core/core_clk``: arrival 2.358 ns against 2.227 ns required.


What failed or went unchecked
-----------------------------

- Release 1.1 is not declared. Its run, one ``make signoff NUM_CORES=8`` and ``make handoff`` from a clean clone into an empty build folder, was not made: this machine took 2 h 53 min for the partition of release 1.0 alone, and the whole run would not have ended within the session.
- The partition's whole sign-off run on the ECO had not ended when this record was written: 18 checks had passed, among them equivalence, frozen, crossings, gate simulation, mutants, power and drop, and none had failed, while timing, routing and the decks were still running. Its verdict, DRC and LVS are not given here. The figures above are the items that had ended.
- The top's whole sign-off run on the ECO (``signoff/triglav_rbn_eco.toml``) was not made; only its timing ran. Its ``[frozen]`` table, its GDS merged with the ECO's partition, its DRC and LVS and its drop are unchecked on the ECO.
- ``make antenna-strict`` on the top's GDS with the ECO's partition was still running, and ``make flat-timing`` and ``make ir-levels``, which read the top's whole run, were not run on the ECO. ``make handoff`` was not run on the ECO.
- The bad case of each own check was not run on the ECO's build, except the flat crossing check's, which is release 1.0's netlists by design.
- The goal on the partition's setup at ``reg_busy`` is not in the configuration: sign-off gives a worst slack per run and per corner as figures, and none per port, so a goal can't name it. The table above reads it from the slack check's items.
- ``duplicates`` finds the ECO's view stage in ``eco/eco.mk`` of the same shape as the frozen flow's in ``flow/backend.mk``. The frozen file stays as release 1.0 has it, so the two were not merged.
