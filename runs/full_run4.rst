Full-size run 4 (stopped)
=========================

Run 4 tried the three fixes that run 3 pointed to, on four seeds:

* Synthesis read the design with ``read_slang --best-effort-hierarchy``, kept
  every link_rx as its own module through ``synth_ecp5`` (``setattr -mod
  -set keep_hierarchy``) and flattened afterwards (``flatten -noscopeinfo;
  opt_clean -purge; write_json``), so no LUT can serve two receivers.
* The floorplan hook no longer falls back to a LUT's name. A LUT that
  touches no register takes the region of the LUTs around it, over up to
  four passes, or stays free.
* A fourth region of four rows under the QSPI pads (columns 74 to 82) holds
  the six first flops of the QSPI inputs.

Synthesis took 945 s and gave 46,236 LUT4, 1,820 CCU2C and 28,641
TRELLIS_FF, within a few cells of run 3. The run had to be stopped before
routing finished, because the release runs and two CI runs shared the
machine (load 25 to 30 on 15 cores) and the session's landing time came
first. None of these changes is in the committed flow, which is still that
of run 3.

What the run showed before it stopped:

.. list-table:: Before routing (nextpnr estimate, MHz)
   :header-rows: 1

   * - Seed
     - clk_sym run 3
     - clk_sym run 4
     - clk_link left run 4
     - clk_link right run 4
   * - 1
     - 88.4
     - 98.4
     - 142.9
     - 113.7
   * - 2
     - 77.4
     - 94.4
     - 117.8
     - 114.5
   * - 3
     - 86.0
     - 91.7
     - 133.4
     - 121.4
   * - 4
     - 89.9
     - 93.8
     - 153.8
     - 125.1

The clk_sym estimate rose on every seed, by 4 to 17 MHz. In run 3 the
routed clk_sym came out 11 to 18 MHz above the estimate. Router1 progressed
at the same rate per iteration as in run 3 (127,557 arcs left at iteration
180,000 of seed 1, against 126,946 in run 3), but at a third of the
iterations per second on the loaded machine. When the run was stopped,
after 1,812 to 1,994 s of routing, the seeds had 117,403 to 167,640 arcs
left, and no seed had finished. The next run repeats run 4 on a quiet
machine.
