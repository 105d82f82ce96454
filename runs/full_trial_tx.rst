Full-size trial of the transmitter stage 2 regions
==================================================

Commit e2322d5 (the transmitter change alone on top of 36d9000), seeds 1
and 4 side by side with ``scripts/flow/pnr.sh``'s commands and the flow's
synthesis, on an otherwise quiet machine. This is a trial, not a release
run: seeds 2 and 3 were not run and the bitstream was not packed.

In run 16 clk_sym was limited on seeds 1 and 4 by a 3.1 ns route from the
centre band into the RS feedback near the pins. The start flop was not
part of the remainder. It was one of the stage-1 symbol byte flops, which
synthesis had named after the encoder's nets, and every remainder flop sat
near the top edge. Stage 1 lay by the crossbar and the encoder by the pins,
both inside the left half, so nothing fixed where the route went.

The fix gives stage 2 a hop register with no logic in front and makes the
hop register, the RS encoder, the code form and the stage-2 register one
module, ``tx_parity_stage``. Synthesis keeps its hierarchy, and the regions
``left_outer`` and ``right_outer`` (columns 1 to 35 and 90 to 124) hold it
away from the centre band. The first halves of each code pair now enter the
gearbox ring in the cycle they are encoded, which takes out the cycle that
the hop register adds, so the latency and the line are unchanged.

A first trial with the hop register alone reached 127.5 and 115.8 MHz, but
on seed 4 the placer put link 6's encoder beside stage 1 and the long route
moved behind it. The regions then kept stage 2 in place.

::

   seed | clk_sym | clk_dec | clk_link_left | clk_link_right | clk_mgmt | hold | minutes | unrouted | result
   1    | 116.1   | 81.0    | 152.4         | 168.7          | 85.1     | none | 23      | 0        | PASS
   4    | 121.9   | 97.6    | 161.6         | 167.2          | 84.3     | none | 22      | 0        | PASS
   crossings.py: every clock pair and every crossing path within its bound, longest and shortest
   check_hold.py: no hold violation
   floorplan: 52 of 98266 constrained cells outside their region, at most 8 tiles   (seed 1)
   floorplan: 62 of 98266 constrained cells outside their region, at most 10 tiles  (seed 4)

Seed 1's worst clk_sym path now starts at the core's ``dec_ready[3]`` and
runs through the acquisition choice into ``start_pos`` (8.61 ns), which the
next commit reshapes. Seed 4's worst is the core's ``rx_test`` into a
receiver lane enable (8.21 ns). No transmitter path limits clk_sym. The
transmitter alone reaches 180.8 to 183.8 MHz on clk_sym on three seeds out
of context.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Seed
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
   * - 16
     - 1
     - 113.8
     - 87.3
     - 156.1
     - 160.9
     - 87.6
   * - 16
     - 4
     - 118.0
     - 78.0
     - 158.5
     - 169.2
     - 82.5
   * - trial
     - 1
     - 116.1
     - 81.0
     - 152.4
     - 168.7
     - 85.1
   * - trial
     - 4
     - 121.9
     - 97.6
     - 161.6
     - 167.2
     - 84.3

The trial netlist has 52,910 LUT4 and 35,758 flip-flops (23 fewer and 24
more than run 16). About 300 management and core flip-flops are now named
after top-level nets, and 24 free cells sit in the rest box against 9 in run
16 (known issue 16). The placement picture of seed 1 is
runs/full_trial_tx_placement.png.
