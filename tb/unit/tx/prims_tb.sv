// Checks the EHXPLLL, ECLKSYNCB, CLKDIVF and ODDRX2F simulation models.
`timescale 1ns / 1ps
module prims_tb;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL: %s (at %0t)", message, $realtime);
    end
  endtask

  function automatic bit near(input realtime value, input realtime target, input realtime tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // REFERENCE
  logic    ref_clk = 1'b0;
  bit      ref_on = 1'b0;
  realtime ref_shift = 0.0;               // one-off delay edges_before the next edge

  always begin
    if (!ref_on) @(posedge ref_on);
    if (ref_shift > 0.0) begin
      #(ref_shift);
      ref_shift = 0.0;
    end
    #5 ref_clk = 1'b1;
    #5 ref_clk = 1'b0;
  end

  // PLL, SET UP AS THE RIGHT-SIDE PLL
  logic pll_rst = 1'b0;
  logic clkop, clkos, clkos2, clkos3, lock;

  EHXPLLL #(
    .CLKI_DIV        (2),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (4),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (10),
    .CLKOS2_CPHASE   (9),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (5),
    .CLKOS3_CPHASE   (4),
    .SIM_LOCK_NS     (500.0),
    .SIM_HOLDOVER_NS (1000.0)
  ) pll (
    .CLKI (ref_clk), .CLKFB (clkop), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
    .PLLWAKESYNC (1'b0), .RST (pll_rst), .ENCLKOP (1'b1), .ENCLKOS (1'b1),
    .ENCLKOS2 (1'b1), .ENCLKOS3 (1'b1), .CLKOP (clkop), .CLKOS (clkos),
    .CLKOS2 (clkos2), .CLKOS3 (clkos3), .LOCK (lock), .INTLOCK (), .REFCLK (),
    .CLKINTFB ()
  );

  // PLL EDGE MONITOR
  // Periods and widths are checked while LOCK is high. Every CLKOS2 rising
  // edge must meet a CLKOS rising edge, and CLKOS must keep one phase to CLKI.
  realtime last_ref, last_op_rise, last_op_fall, last_os_rise, last_os2_rise, last_os3_rise;
  realtime os_to_ref = -1.0;
  realtime op_min_width = 100.0;
  int      op_edges = 0;
  int      os2_common = 0;

  always @(posedge ref_clk) last_ref = $realtime;

  always @(clkop) begin
    if (clkop) begin
      if (lock) check(near($realtime - last_op_rise, 4.0, 0.001), "CLKOP period");
      if ($realtime - last_op_fall < op_min_width) op_min_width = $realtime - last_op_fall;
      last_op_rise = $realtime;
    end else begin
      if ($realtime - last_op_rise < op_min_width) op_min_width = $realtime - last_op_rise;
      last_op_fall = $realtime;
    end
    op_edges++;
  end

  always @(posedge clkos) begin
    realtime offset;
    if (lock && ref_on) begin
      check(near($realtime - last_os_rise, 10.0, 0.001), "CLKOS period");
      offset = $realtime - last_ref;
      if (os_to_ref < 0.0) os_to_ref = offset;
      else check(near(offset, os_to_ref, 0.001), "CLKOS phase to CLKI");
    end
    last_os_rise = $realtime;
  end

  always @(posedge clkos2) begin
    #0.001;
    if (lock) begin
      check(near($realtime - 0.001 - last_os2_rise, 20.0, 0.001), "CLKOS2 period");
      check(near(last_os_rise, $realtime - 0.001, 0.0005), "CLKOS2 edge without a CLKOS edge");
      os2_common++;
    end
    last_os2_rise = $realtime - 0.001;
  end

  always @(posedge clkos3) begin
    if (lock) check(near($realtime - last_os3_rise, 10.0, 0.001), "CLKOS3 period");
    last_os3_rise = $realtime;
  end

  // EDGE CLOCK, DIVIDER AND OUTPUT GEARING
  logic eclk_stop = 1'b0;
  logic div_rst = 1'b1;
  logic align = 1'b0;
  logic oddr_rst = 1'b1;
  logic clk_edge, clk_link;
  logic [3:0] nibble = 4'h0;
  logic q;

  ECLKSYNCB eclksync (.ECLKI (clkop), .STOP (eclk_stop), .ECLKO (clk_edge));

  CLKDIVF #(.DIV ("2.0")) clkdiv (.CLKI (clk_edge), .RST (div_rst), .ALIGNWD (align), .CDIVX (clk_link));

  ODDRX2F oddr (
    .SCLK (clk_link), .ECLK (clk_edge), .RST (oddr_rst),
    .D0 (nibble[0]), .D1 (nibble[1]), .D2 (nibble[2]), .D3 (nibble[3]), .Q (q)
  );

  realtime last_edge_rise, last_edge_fall, last_link_rise, last_link_fall;
  realtime edge_min_width = 100.0;
  realtime link_long_phase = 0.0;
  int      link_misaligned = 0;

  always @(clk_edge)
    if (clk_edge) begin
      if ($realtime - last_edge_fall < edge_min_width) edge_min_width = $realtime - last_edge_fall;
      last_edge_rise = $realtime;
    end else begin
      if ($realtime - last_edge_rise < edge_min_width) edge_min_width = $realtime - last_edge_rise;
      last_edge_fall = $realtime;
    end

  always @(clk_link) begin
    realtime phase;
    phase = clk_link ? $realtime - last_link_fall : $realtime - last_link_rise;
    if (phase > link_long_phase) link_long_phase = phase;
    if (clk_link) begin
      if ($realtime != last_edge_rise) link_misaligned++;
      last_link_rise = $realtime;
    end else begin
      last_link_fall = $realtime;
    end
  end

  // Every SCLK edge presents the next nibble. Each one must leave D0 first,
  // starting 4 ns after the edge that takes it.
  logic [3:0] sent [$];
  realtime    sent_time [$];
  int         bits_checked = 0;
  bit         oddr_check = 1'b0;

  always @(posedge clk_link) begin
    if (!oddr_rst) begin
      sent.push_back(nibble);
      sent_time.push_back($realtime);
    end
    nibble <= nibble + 4'h3;
  end

  always @(clk_edge) begin
    #1;
    if (oddr_check) begin
      if (!oddr_rst && sent.size() > 0) begin
        int         bit_index;
        logic [3:0] head;
        head      = sent[0];
        bit_index = $rtoi(($realtime - 1.0 - sent_time[0] - 4.0) / 2.0 + 0.5);
        if (bit_index >= 0) begin
          check(q === head[bit_index], "ODDRX2F bit order");
          bits_checked++;
          if (bit_index == 3) begin
            void'(sent.pop_front());
            void'(sent_time.pop_front());
          end
        end
      end else if (oddr_rst) begin
        check(q === 1'b0, "ODDRX2F output in reset");
      end
    end
  end

  // SEQUENCE
  realtime start, t_lock, t_stop;
  int      edges_before;
  bit      coincide;

  initial begin
    last_ref = 0.0; last_op_rise = 0.0; last_op_fall = 0.0; last_os_rise = 0.0;
    last_os2_rise = 0.0; last_os3_rise = 0.0; last_edge_rise = 0.0; last_edge_fall = 0.0;
    last_link_rise = 0.0; last_link_fall = 0.0;

    // lock
    #3.7;
    ref_on = 1'b1;
    start = $realtime;
    @(posedge lock);
    t_lock = $realtime - start;
    check(t_lock >= 500.0 && t_lock < 600.0, $sformatf("lock after %0.1f ns", t_lock));
    #2000;
    check(os2_common >= 90, "too few common CLKOS and CLKOS2 edges");
    check(near(os_to_ref, 6.0, 0.001) || near(os_to_ref, 16.0, 0.001), "CLKOS phase to CLKI");

    // divider out of reset, then output gearing
    check(clk_link === 1'b0, "CDIVX low in reset");
    @(negedge clk_edge);
    div_rst = 1'b0;
    repeat (3) @(posedge clk_link);
    link_long_phase = 0.0;
    #200;
    check(link_misaligned == 0, "CDIVX edge off a CLKI rising edge");
    check(near(link_long_phase, 4.0, 0.001), "CDIVX phase length");
    @(negedge clk_link);
    oddr_rst = 1'b0;
    oddr_check = 1'b1;
    #400;
    check(bits_checked > 150, "too few ODDRX2F bits checked");
    @(posedge clk_edge);
    #0.5;
    oddr_rst = 1'b1;
    #0.1;
    check(q === 1'b0, "ODDRX2F RST clears Q at once");
    #100;
    oddr_check = 1'b0;

    // word slip
    @(posedge clk_link);
    align = 1'b1;
    #40;
    align = 1'b0;
    #40;
    check(near(link_long_phase, 8.0, 0.001),
          $sformatf("ALIGNWD made a CDIVX phase of %0.3f ns, not 8", link_long_phase));
    check(link_misaligned == 0, "CDIVX edge off a CLKI rising edge after ALIGNWD");

    // edge clock stop
    edge_min_width = 100.0;
    eclk_stop = 1'b1;
    #40;
    check(clk_edge === 1'b0, "ECLKO low while stopped");
    begin
      edges_before = op_edges;
      #40;
      check(clk_edge === 1'b0 && op_edges > edges_before, "ECLKO stays low with ECLKI running");
    end
    eclk_stop = 1'b0;
    #40;
    check(edge_min_width > 1.99, $sformatf("ECLKO pulse of %0.3f ns", edge_min_width));

    // input stops: LOCK drops within five cycles, outputs run 1 us more
    @(posedge ref_clk);
    ref_on = 1'b0;
    t_stop = $realtime;
    #50;
    check(lock === 1'b0, "LOCK still high 50 ns after the input stopped");
    #850;
    begin
      edges_before = op_edges;
      #20;
      check(op_edges > edges_before, "outputs stopped before the holdover time");
    end
    #200;
    begin
      edges_before = op_edges;
      #100;
      check(op_edges == edges_before && clkop === 1'b0 && clkos === 1'b0, "outputs still running after holdover");
    end

    // input returns with another phase: clean restart and lock
    ref_shift = 3.3;
    ref_on = 1'b1;
    start = $realtime;
    @(posedge lock);
    check($realtime - start >= 500.0, "relock faster than the lock time");
    os_to_ref = -1.0;
    #500;

    // short gap within the holdover, input back 2.7 ns later: the phase
    // is pulled in without runt pulses
    op_min_width = 100.0;
    @(posedge ref_clk);
    ref_on = 1'b0;
    #200;
    check(lock === 1'b0, "LOCK high during a short input gap");
    ref_shift = 2.7;
    ref_on = 1'b1;
    @(posedge lock);
    check(op_min_width > 1.7, $sformatf("CLKOP pulse of %0.3f ns while pulling in", op_min_width));
    $display("lock %0.1f ns, CLKOS %0.1f ns after CLKI, %0d common CLKOS2 edges, %0d ODDRX2F bits, shortest CLKOP pulse %0.3f ns while pulling in",
             t_lock, os_to_ref, os2_common, bits_checked, op_min_width);
    os_to_ref = -1.0;
    #500;
    // with CLKI_DIV 2, CLKOP meets every other CLKI rising edge
    @(posedge ref_clk);
    #0.01;
    coincide = near(last_op_rise, last_ref, 0.001);
    @(posedge ref_clk);
    #0.01;
    coincide = coincide || near(last_op_rise, last_ref, 0.001);
    check(coincide, "CLKOP not on CLKI after pulling in");

    // PLL reset
    pll_rst = 1'b1;
    #0.1;
    check(lock === 1'b0 && clkop === 1'b0 && clkos === 1'b0, "PLL RST leaves outputs or LOCK high");

    if (errors == 0) $display("PASS: primitive models");
    else             $display("FAIL: primitive models, %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: primitive models, timeout");
    $finish;
  end

endmodule
