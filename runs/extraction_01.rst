=============
extraction_01
=============

The final stage timed the layout of runs/signoff_03 with func at -0.485 ns
and bist at -1.109 ns at the slow corner, where sign-off finds +0.462 ns in
both. This run finds why, makes the flow's extraction agree with sign-off's,
and tries the new ECO stage on the same routed database. Nothing in the
layout changed: the ECO stage passed the routed database on unchanged, and
the final DEF equals that of signoff_03.

Cause
=====

The worst path of the bist mode runs from the ``rst_n`` port to the core's
resets. In both tools it starts at the port, driven by the SDC's
``sg13g2_buf_4``, so the start is not the difference. The load on that
driver is. The pad nets have no routed wire, since port, pad and bond pad
meet by abutment. Sign-off's extraction reads routed wire alone, so these
nets get no parasitics and carry only the pins' Liberty load (0.244 pF at
``u_pad_rst_n/pad``, nothing at the bond pad). The flow's extraction priced
the pins' shapes instead: the port's Metal5 plate and the bond pad's six
stacked plates came to 1.620 pF of wire and 6.55 ohm on every pad net.
The buffer then drove 1.864 pF, the slew reached 3.87 ns at the pad's input,
and the pad took 2.32 ns to pass a falling edge that it passes in 0.83 ns
at a slew of 0.31 ns. The same load on ``clk_core`` made the flow's
clock latency 3.34 ns at the slow corner, against about 1.6 ns.

Flow, before (bist, slow corner):

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_host.u_registers.report_din[30]$_DFFE_PN0P_/RESET_B
        2    1.8527    2.3489    1.8146    1.8146 v rst_n (in)
                       3.1319    0.0099    1.8245 v u_pad_rst_n/pad (sg13g2_IOPadIn)
        1    0.0288    0.2131    2.3175    4.1420 v u_pad_rst_n/p2c (sg13g2_IOPadIn)
                                          -1.1087   slack (VIOLATED)

Flow, after (same path, then the worst one from ``rst_n``):

.. code-block:: text

        2    0.2328    0.3080    0.2463    0.2463 v rst_n (in)
        1    0.0320    0.2199    0.8315    1.0778 v u_pad_rst_n/p2c (sg13g2_IOPadIn)
                                           1.8276   slack (MET)

   Endpoint: u_core.u_correlator.u_symbol_former.s3_reference_im[14]$_DFFE_PN0P_
        2    0.2440    0.3980    0.2974    0.2974 ^ rst_n (in)
        1    0.0320    0.1268    0.1451    0.4425 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
                                           2.1529   slack (MET)

Sign-off (the second path):

.. code-block:: text

        2  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)
        1   31.7895    0.1258    0.1450    0.4424 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
                                           2.1862   slack (MET)

Two smaller differences touched every net. The platform's setRC.tcl leaves
the cut layers at a small fraction of the kit's resistance (20 ohm a via from
Via1 to Via4), and the extraction took them from the database, so the flow's
nets had a sixth of sign-off's resistance (median over all nets). And the flow
used the rules' nominal capacitance at both corners, where sign-off takes it
12% higher at the slow corner and 12% lower at the fast one.

Fix
===

``flow/extract.tcl`` sets the cuts back to the kit's resistance, writes the
SPEF of the routed nets alone and reads it into every scene, with the
capacitance scaled for the scene's corner. The final stage, the ECO stage,
the views (one SPEF and one Liberty model for each corner) and the stagger
check all use it. The bond pad's abstract could not carry the fix, because
the database keeps the master that the floorplan read, and the port's own
plate is priced without the bond pad too (0.39 pF).

Pad nets at the slow corner (capacitance with the pins, and the slew at the
port for the inputs):

.. list-table::
   :header-rows: 1

   * - Net
     - Flow before
     - Flow after
     - Sign-off
   * - ``rst_n``
     - 1.864 pF, 2.903 ns
     - 0.244 pF, 0.398 ns
     - 0.244 pF, 0.398 ns
   * - ``clk_core``
     - 1.864 pF, 2.903 ns
     - 0.244 pF, 0.398 ns
     - 0.244 pF, 0.398 ns
   * - ``spi_sclk``
     - 1.864 pF, 2.903 ns
     - 0.244 pF, 0.398 ns
     - 0.244 pF, 0.398 ns
   * - ``adc_clk`` (output)
     - 11.620 pF
     - 10.000 pF
     - 10.00 pF
   * - ``spi_miso`` (output)
     - 11.870 pF
     - 10.250 pF
     - 10.25 pF

Worst slack of each mode in ns, flow before and after against sign-off on
the same layout. Sign-off's figures come from ``signoff run
signoff/uplink_chip.toml --only slack`` on a copy of the layout ("PASS slack
75 of 75 items passed, 2632 s"), and equal those of signoff_03.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Setup sign-off
     - Hold before
     - Hold after
     - Hold sign-off
   * - func, slow
     - -0.485
     - +0.362
     - +0.462
     - +0.055
     - +0.111
     - +0.115
   * - func, fast
     - +4.207
     - +4.495
     - +4.521
     - +0.025
     - +0.048
     - +0.052
   * - shift, slow
     - +0.404
     - +0.271
     - +0.329
     - +0.155
     - +0.213
     - +0.206
   * - shift, fast
     - +7.663
     - +8.539
     - +8.544
     - +0.057
     - +0.055
     - +0.052
   * - capture, slow
     - +2.056
     - +4.040
     - +4.052
     - +0.055
     - +0.111
     - +0.115
   * - capture, fast
     - +7.663
     - +8.539
     - +8.544
     - +0.025
     - +0.048
     - +0.052
   * - bist, slow
     - -1.109
     - +0.362
     - +0.462
     - +0.055
     - +0.111
     - +0.115
   * - bist, fast
     - +3.903
     - +4.495
     - +4.521
     - +0.025
     - +0.048
     - +0.052

The pad nets alone (nominal capacitance, the old cuts) gave +0.537 ns at
func, slow and +0.025 ns of hold at the fast corner. The kit's cuts then
raised fast hold to +0.064 ns, over sign-off's, and the corner spread brought
it to +0.048 ns. What remains is the flow's extraction pricing about 3% more
capacitance than sign-off's on the same rules (the median net 6%). On the
worst func path (``cfg_sync_len[27]`` to ``high_count[5]``) that adds 0.11 ns
to the arrival, so setup at the slow corner reads up to 0.10 ns below
sign-off's, which errs on the safe side. Hold agrees within 7 ps, but in shift
mode the flow reads 3 to 7 ps more than sign-off.

ECO stage
=========

On the routed database of signoff_03 the stage found setup +0.271 ns (shift,
slow), hold +0.048 ns (fast) and no core pin over a slew or load limit, and
passed the database on byte for byte in 2 min 35 s on 4 threads, of which
extraction took 40 s and writing and reading the SPEF files 30 s.
The output pads' pins stay over their Liberty limits with the board's 10 pF,
as sign-off lists them.

To try the repair itself, the stage ran twice more on the same database with
copies of the constraints under build/:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Before
     - Changes
     - After
     - Time
   * - period 7.1 ns, hold uncertainty 0.08 ns
     - setup -0.038 ns (2 ends), hold +0.018 ns
     - 1 cell resized, 2 nets routed again, 0 router violations
     - setup +0.045 ns, hold +0.018 ns
     - 2 min 39 s
   * - period 7.0 ns, hold uncertainty 0.12 ns
     - setup -0.138 ns (15 ends), hold -0.022 ns (42 ends)
     - 17 cells resized, 375 hold buffers, 859 nets routed again (120
       router violations in the first pass, 0 at the end), no antenna
     - setup -0.023 ns, hold +0.033 ns
     - 3 min 21 s

The second trial shows the stage's weak point: the repair sees its new nets
without wire, since the SPEF covers only the nets it read, and the hold
buffers took 0.023 ns of setup that it did not see. Such a miss needs a
second round of the stage. No hold end was left for a delay cell in either
trial, so that step ran only in a separate session, where
``insert_buffer`` put one ``sg13g2_dlygate4sd3_1`` before a flop's D pin.

A clean build (``make BUILD=build/full views``) ran every stage from
synthesis, with the ECO stage in place, in 37 min 33 s. It gave the final DEF
of signoff_03 byte for byte and the same final report; the ECO stage passed
the routed database on in 67 s on a quieter machine.

Stagger check
=============

On the final database with the new extraction (``make stagger``):

.. code-block:: text

   PASS stagger: step 2.913 ns (limit 2.75); groups 2.090 ns apart at fast, 0.090 ns over the 2.0 ns target;
   skew of groups 0 to 3 0.096, 0.040, 0.046, 0.035 ns (limit 0.6); dead period margin 9.755 ns (extracted)

The old extraction had read a step of 2.923 ns, a separation of 2.033 ns and
a dead-period margin of 6.817 ns. ``make stagger-selftest`` still fails the
swapped groups: ``stagger step -3.013 ns at fast``.

Not checked
===========

The whole sign-off run was not repeated, since the layout did not change.
The views' timing models were written but not compared with sign-off. The
ECO stage's antenna repair ran only with its branch forced on, where it found
nothing to mend, and its delay cells only in a separate session.
