ECO: registered reg_busy
========================

Release 1.0 drives ``rbn_core``'s output ``reg_busy`` from an OR of 21 ``core_clk`` registers, and the shell samples it on ``hclk``. In a drain of two or more views the OR can pulse low while its terms hand over, and the sequencer can then power the domain down under the last view (Design review, R18). The fix registers the output in the partition, as an ECO on release 1.0's final database. This record covers the ECO's builds on this machine (15 cores, 47 GB), the two faults that they found and the whole sign-off runs of both levels on the last one. It is not the release run of 1.1: that run, one ``make signoff`` and ``make handoff`` from a clean clone, has not been made yet.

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

``make eco-views-core`` synthesizes the patched RTL alone (the netlist that equivalence compares with), copies the partition's ``6_final.odb`` into the ``eco`` folder and runs ``eco/reg_busy.tcl`` on it. The script walks back from the port through the buffers that reach the port alone, and puts one scan flop ahead of the first of them. Eligible registers have the same ungated ``core_clk``, the same reset root and the same flop type as ``datapath_busy_late[0]``, the busy term's own trailing register. The clock, the reset and the scan enable each come from the nearest eligible register whose net on that pin has fewer than eight loads, and the flop is stitched into the chain between two eligible registers that are next to each other in a chain. The script then routes the new register's nets again, with antenna repair, and the flow's final report, extraction and GDS follow. The last build's lines (commit ``46772fd``):

::

    reg_busy: 1 port buffers of its own (wire2584)
    reg_busy: first of them wire2584, on net net25348 with 2 loads, driven from _33_ (sg13g2_nand3_1)
    register at (19.68, 975.24) um, 5.67 um from the first buffer, row ROW_257
    CLK from u_regs/reg_ready$_DFFE_PN0N_ on clknet_leaf_209_core_clk_regs (48.3 um away)
    RESET_B from u_writer/u_input/out_valid$_DFFE_PN0P_ on net17912 (206.6 um away)
    SCE from u_writer/u_input/out_valid$_DFFE_PN0P_ on net21561 (206.6 um away)
    scan link: u_regs/reg_ack$_DFFE_PN0P_ -> new register -> u_regs/reg_ready$_DFFE_PN0N_
    fill cells removed: FILLER_257_41, ... FILLER_257_75   (18)
    fill cells added: 1
    Nets rerouted: 6
    chain 1: 963 flops
    Extracted timing of 6_final.odb: setup 0.064 ns, hold 0.030 ns

The stage took about 10 minutes to the routed database and 20 minutes with the final report, GDS and the views of three corners, each in a session of its own.

First build, and the fix
------------------------

The first build followed the plan's wording: the flop went ahead of the first of the three ``sg13g2_buf_16`` behind the port, beside the scheduler, with D on the OR's output net. Sign-off's equivalence against the resynthesized patched RTL failed it:

::

    FAIL  equiv        5 of 6 items passed, 805 s
            fail registers: 1327 of 7696 registers' next states differ from the synthesised netlist:
            u_regs.chan_offset[0][0], u_regs.chan_offset[0][10], ... and 1322 more

The failing registers were all in ``u_regs`` (chan_offset 624, view_offset 576, written 52, focal_offset 36, focal_shift 32, span 4, reg_rdata, errors, enable). The buffer chain is not the port's alone: the output of the second buffer, ``rebuffer25357``, also feeds ``u_regs/place17135``, the busy term's way into ``CORE_STATUS.BUSY`` and the register write guards. With the flop ahead of the chain those loads read the registered term. The script now walks back only through buffers whose output reaches the port alone, which here is the last one (``wire2584``, 22 um from the port), and D takes the net that the port shares with ``u_regs``. Equivalence then passed (6 of 6). The Design review lists this as E6. The same first run's frozen check also showed that fill cells are not judged by ``placement``, so its ``except`` list holds the new register alone.

The first build also stopped twice before it could be judged. The new flop was set to its row's orientation after its location, which moved a flipped cell down by one row onto its neighbours (``check_placement``: 2 overlaps); the orientation is now set first. And ``make -j 2`` of the ECO and the top's build shared one job server, under which the flow's final stage targets (``do-6_report``, ``do-gds``) ran at once and the top's merge found no DEF. ``make signoff`` now runs the two as separate makes of one job each.

Second fix: the reset's fanout
------------------------------

The second build took the clock, reset and scan enable from one register, ``u_regs/reg_ready``, the nearest eligible one with room on its clock leaf. Its reset net already had eight loads. The ECO's whole sign-off run of the partition failed on it:

::

    FAIL  electrical   22 of 28 items passed
            fail fanout/func_on/slow_1p08V_125C: 1 pins over; worst u_core_reset/_7_/Y 9 (at most 8)
            (the same at typ and fast, and in mbist; scan_shift holds the reset)

The script now takes each of the three nets from the nearest eligible register with room on that net, and checks the scan enable as well, which sign-off does not judge since it is a constant in every mode. The nearest reset and scan enable nets with room lie 206.6 um away, so both get a branch of that length. On the rebuilt ECO the electrical check passes 28 of 28, and the new register's removal at fast is +0.695 ns. The Design review lists this as E7.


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

The figures come from the whole sign-off runs of both levels on the last build, ``signoff run signoff/rbn_core_eco.toml --record -j 6`` (01:53 to 03:30 UTC) and then ``signoff run signoff/triglav_rbn_eco.toml --record -j 6`` (03:36 to 04:16), and from ``make eco-layout-checks`` and ``make eco-timing-checks`` on the same build. The partition's setup on ``reg_busy`` and the scan links' hold were read in sta sessions on sign-off's own database and SPEF of the partition, and the hold into ``u_stream/u_busy_sync`` on the top's. Release 1.0's figures are those of ``runs/release_1_0.rst``.

::

    SIGNOFF PASS rbn_core-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN triglav_rbn-eco (not signed off): 28 passed; open: frozen, ir, goals; not applicable: rebuilt, faults, record

The top's three open checks are the ``tool:`` rows of ``signoff/pending`` alone: the two drop items of release 1.0, and ``frozen`` with the two goals that read its figures, since sign-off will not compare the top's database with its equal copy (``make eco-top-frozen`` stands in and passes).

=============================================== ====================== ====================== ===================================
Figure                                          Release 1.0            ECO                    Run
=============================================== ====================== ====================== ===================================
``rbn_core`` setup at slow on ``reg_busy``      +0.015 ns              +4.391 ns              sta on ``rbn_core-eco``, ``func_on``
``rbn_core`` worst setup at slow                +0.015 ns              +0.064 ns (lane tap)   ``rbn_core-eco`` slack
``rbn_core`` worst hold at slow / fast          +0.038 / +0.029 ns     +0.038 / +0.030 ns     ``rbn_core-eco`` slack
Scan links into and out of the new register     none                   +0.210 / +0.215 ns     sta, hold at fast, ``scan_shift``
Removal at the new register, fast               none                   +0.695 ns              sta, ``func_on``
``rbn_core`` electrical, clocks                 28 of 28, 24 of 24     28 of 28, 24 of 24     ``rbn_core-eco``
``rbn_core`` DRC, LVS                           no marker, 10 of 10    no marker (590 rules), ``rbn_core-eco`` drc, lvs
                                                                       10 of 10
Cells added / moved / nets rerouted             n/a                    1 / 0 / 32             ``rbn_core-eco`` frozen (7 of 7)
Equivalence with the patched RTL                n/a                    6 of 6                 ``rbn_core-eco`` equiv
``rbn_core`` bench, coverage                    16 of 16; 775 lines,   16 of 16; 780 lines,   ``rbn_core-eco``
                                                289 branches           291 branches, 100%
``rbn_core`` mutants                            28 of 30, 18 of 20     28 of 30, 18 of 20     ``rbn_core-eco``
``rbn_core`` drop VDD_SW / VSS, power           0.67% / 0.71%, 76.60   0.67% / 0.71%, 76.60   ``rbn_core-eco`` ir, power
                                                mW                     mW
``triglav_rbn`` setup at slow / hold at fast    +1.569 / +0.126 ns     +1.569 / +0.126 ns     ``triglav_rbn-eco`` slack (78 of 78)
Hold into ``u_stream/u_busy_sync`` at fast      (a longer path)        +0.131 ns              sta on ``triglav_rbn-eco``
``triglav_rbn`` DRC, LVS                        no marker, 10 of 10    no marker (862 rules), ``triglav_rbn-eco`` drc, lvs
                                                                       10 of 10
``triglav_rbn`` drop VDD_SW / VSS / VDD         2.43% / 1.64% / 0.26%  2.43% / 1.64% / 0.26%  ``triglav_rbn-eco`` ir (tool rows)
``triglav_rbn`` power with the partition        82.76 mW               82.77 mW               ``triglav_rbn-eco`` power
``triglav_rbn`` mutants                         28 of 30, 16 of 20     28 of 30, 16 of 20     ``triglav_rbn-eco``
Flat timing, setup at slow / hold at fast       +0.062 / +0.029 ns     +0.064 / +0.030 ns     ``make flat-timing``
``core_clk`` shell and partition means, slow    4.849 / 4.793 ns       4.849 / 4.786 ns       ``make flat-timing``
Flat crossings                                  fails on ``reg_busy``  PASS (5 passed)        ``make flat-crossings``
Scan flush, partition / top                     7,695 / 8,286 flops    7,696 / 8,287 flops    ``make scan-flush``
                                                                       (chain 1: 963), PASS
Four-state power simulation                     PASS                   PASS                   ``make power-sim``
Utilization, pins, clamps                       52.08%, 0 of 561,      52.08%, 0 of 561,      ``make check-layout``
                                                128 of 128             128 of 128
Strict antenna deck on the top's GDS            4 gates, worst 202.1   4 gates, worst 202.1   ``make antenna-strict``
Top's own metal, VDD / VSS / VDD_SW             0.262% / 0.217% / 0    0.262% / 0.217% / 0    ``make ir-levels``
Top database against release 1.0's              n/a                    equal (one sha256)     ``make eco-top-frozen``
=============================================== ====================== ====================== ===================================

The setup on ``reg_busy`` now starts at the new register beside the port, 22 um from it, so the port budget of 5.0 ns has 4.39 ns to spare. The partition's worst setup moves to the lane's tap registers, 2 ps better than their +0.062 ns in release 1.0. The hold into ``u_stream/u_busy_sync`` at fast is read with the ECO's fast view, which gives ``reg_busy`` 1.951 ns from ``u_core/core_clk``: arrival 2.358 ns against 2.227 ns required. Flat timing's worst hold on a path out of the core at fast is +0.147 ns.

The partition's mean ``core_clk`` arrival is 7 ps earlier than in release 1.0, in flat timing (4.786 against 4.793 ns) and in the views (4.027 against 4.034 ns), and its earliest and latest sinks moved by as much (3.991 to 5.630 ns against 3.998 to 5.637 ns). The shell's mean did not move, so the gap between the levels grew from 0.056 to 0.063 ns, which flat timing's setup and hold already include. The stage destroyed the wires of six nets, one clock leaf (``clknet_leaf_209_core_clk_regs``) among them, and sign-off's frozen check counts 32 nets rerouted, so the detailed router changed 26 more. One of the 26 is the root net ``net22723`` between ``wire22732`` and ``delaybuf_64_core_clk``, which the detailed router gave a shorter route: 15 resistor segments and 814 ohm in the flow's extraction, against 16 and 855 ohm in release 1.0, with the same capacitance (0.150 pF). An sta session of each flow database at slow (``report_checks -format full_clock_expanded`` to a register of bank 6) shows the whole difference there:

::

    release 1.0   0.1747   11.4509 ^ wire22732/X (sg13g2_buf_16)
                  0.2172   11.6680 ^ delaybuf_64_core_clk/X (sg13g2_buf_16)
    ECO           0.1757   11.4519 ^ wire22732/X (sg13g2_buf_16)
                  0.2098   11.6617 ^ delaybuf_64_core_clk/X (sg13g2_buf_16)

The stages after it differ by at most 0.2 ps on that path, so the whole tree below the root comes 7 ps earlier.

Bad cases on the ECO's build (``make eco-bad-cases``, in two parts, after the checks): ``scan-flush-bad``, ``power-sim-bad``, ``check-layout-bad``, ``flat-crossings-bad``, ``eco-top-frozen-bad``, ``antenna-strict-bad``, ``flat-timing-bad``, ``ir-levels-bad`` and ``views-top-bad`` each failed as it must.

``make handoff`` on the ECO's build wrote 30 items (193 s), none missing, empty or failed, and the ``rbn_core`` GDS in it has the sha256 that sign-off's report of ``rbn_core-eco`` gives for its input. ``make handoff-bad`` failed on ``rbn_core/rbn_core.lef`` alone. The set is release 1.1's only once its release run writes it, so its manifest is not kept here.

``signoff run signoff/rbn_core_eco.toml --release -j 4 --out build/signoff/rbn_core-eco-release`` on the same build (04:35 to 06:13 UTC) ended ``SIGNOFF PASS rbn_core-eco: 31 passed; not applicable: rebuilt, levels, faults``, with the release bars applied (``"release": true`` in its report) and the record check comparing 29 of 29 items with the rows that the first run wrote. As at every run of the partition, its DRC left out the kit's extra rules, which a release of over 10,000 cells does, and density.

Rehearsal from a clean clone
----------------------------

A clean clone of ``46772fd`` ran ``make signoff NUM_CORES=8`` into an empty build folder from 01:26 UTC, beside this build's sign-off runs and CI. It lacks the record rows, which this build's runs wrote afterwards, so its record checks would have failed, and it is not the release run. Its times, from the flow's logs:

=============================================== ============= =========
Stage                                           Ended (UTC)   Took
=============================================== ============= =========
``rbn_core`` synthesis to placement             01:37:54      12 min
``rbn_core`` clock tree, global route           01:51:04      13 min
``rbn_core`` detailed route                     02:59:09      68 min
``rbn_core`` ECO rounds, clock pin buffer       04:01:53      63 min
``rbn_core`` final report, GDS, views           04:11:04      9 min
ECO of ``rbn_core`` and ``triglav_rbn`` build   04:36:16      25 min
=============================================== ============= =========

The ECO stage printed the same lines as this build's, and the own layout checks that ``make signoff`` runs beside the partition's sign-off passed with this build's figures: scan flush (7,696 and 8,287 flops), power simulation, check-layout, flat crossings, antenna-strict (worst 202.1) and ``eco-top-frozen``. The partition's sign-off had passed 11 checks (lock, design, size, structure, equiv, bench, coverage, gatesim, frozen, mutants, power) when the kernel's out-of-memory killer stopped it at about 05:37:

::

    make[1]: *** [eco/eco.mk:198: signoff-eco-core-run] Killed
    Out of memory: Killed process 27779 (python3) ... anon-rss:15485496kB

At that time a ``--release`` run of the partition on this build and the rehearsal's antenna deck were running beside it on the 47 GB machine. The rehearsal's top run, which could not pass ``levels`` without the partition's, was then stopped by hand. The partition's sign-off alone holds about 15 GB, so the release run must have the machine to itself.

What failed or went unchecked
-----------------------------

- Release 1.1 is not declared. Its run, one ``make signoff NUM_CORES=8`` and ``make handoff`` from a clean clone into an empty build folder, was not made. The rehearsal above reached the partition's sign-off in 3 h 10 min and was then stopped by the out-of-memory killer.
- The goal on the partition's setup at ``reg_busy`` is not in the configuration: sign-off gives a worst slack per run and per corner as figures, and none per port, so a goal can't name it. The table above reads it from an sta session.
- The top's ``frozen`` check and its goals ``cells_added`` and ``cells_moved`` stand open under ``tool:`` rows, with ``make eco-top-frozen`` in their place. It compares the database only. The top's GDS, merged again with the ECO's partition, is judged by sign-off's DRC and LVS.
- The stage's detailed routing is not held to the six nets that it destroys: it changed 26 more, the clock root net ``net22723`` among them, which moved the partition's whole ``core_clk`` tree 7 ps earlier. Sign-off judged the result, and flat timing includes it, but a stage that freezes every other wire was not tried.
- ``duplicates`` finds the ECO's view stage in ``eco/eco.mk`` of the same shape as the frozen flow's in ``flow/backend.mk``. The frozen file stays as release 1.0 has it, so the two were not merged.
