FEC decoder, out-of-context timing
==================================

We placed and routed ``fec_dec`` alone on the LFE5U-85F (speed 8, CABGA381)
to see whether one decoder closes with room to spare before eight of them
share the device. The flow is ``scripts/ooc/fec.sh``. It synthesizes with
``synth_ecp5 -nowidelut``, constrains clk_dec to 67 MHz and clk_sym to
133 MHz through a pre-pack script, and runs nextpnr-ecp5 with
``--out-of-context --placer static`` for seeds 1 and 2 side by side. Both
targets are a third above the real clocks, because the full chip will take
that margin back. Timing failures are not allowed in the run.

Results
-------

Both seeds pass with a wide margin on both clocks. The figures are from the
post-route report of each log.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_dec Fmax (MHz)
     - clk_sym Fmax (MHz)
     - clk_sym to clk_dec max delay (ns)
   * - 1
     - 118.81
     - 354.23
     - 1.23
   * - 2
     - 117.30
     - 431.78
     - 1.14

.. list-table:: Utilization (yosys ``stat``)
   :header-rows: 1

   * - Cell
     - Count
   * - LUT4
     - 2,696
   * - CCU2C
     - 33
   * - TRELLIS_FF
     - 1,678
   * - DP16KD
     - 2

nextpnr packs this into 2,804 TRELLIS_COMB and 1,678 TRELLIS_FF. The LUT
count is about 4 % above the 2,600 we planned per decoder (about 7 % when the
carry cells are counted as two LUTs each). The key equation solver takes
about 1,490 LUTs of it, the Chien and Forney stage about 750 and the
syndromes about 320, measured by synthesizing each module alone.

Worst path
----------

The critical path is the same on both seeds. It starts at a step flop of the
key equation solver and runs through the operand select, one GF(2^8)
multiplier, the nine-way XOR of the discrepancy sum and the write enable of
the evaluator register::

   Info:   clk-to-q  0.40  0.40 Source u_keyeq.done_TRELLIS_FF_Q_DI_...
   Info:      setup  0.00  8.42 Source u_keyeq.evaluator_TRELLIS_FF_Q_28.M
   Info: 2.02 ns logic, 6.40 ns routing

Nine LUT levels make up 2 ns and routing the other 6.4 ns, because the nine
shared multipliers fan their operands out across a wide area. This path
limits the decoder at about 118 MHz. A design change would only be needed
if the full chip lost more than 40 % of the speed.

The only path between the clocks is the capture of the holding register,
1.1 to 1.3 ns long. nextpnr reports it but does not time it against the
phase relation of the two clocks. Its safety rests on the phase arithmetic in the
FEC decoder note (section Clock crossing), which gives 10 ns of setup and
10 ns of hold.

Not checked
-----------

* Placement next to the other seven decoders and the rest of the chip. The
  out-of-context run places the decoder alone with free routing around it.
* Hold between clk_sym and clk_dec, which nextpnr does not analyze across
  domains. The data path is a single register-to-register hop.
* The asynchronous reset paths, which are not timed.
