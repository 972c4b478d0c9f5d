// The ring's bench with rst_n delayed into each of the nine reset
// synchronizers. RTL has no wire delay, so the bench alone always has all nine
// take rst_n on the same edge; the integration notes allow up to 1,000 ps.
// The forces reach inside the design, which the bench itself must not do, so
// this wrapper and its runs stay outside sign-off.
module hwq_reset_spread_tb;

  localparam int SYNCHRONIZERS = 9;
  localparam int BOUND_PS = 1000;

  hwq_tb bench ();

  // Delays of stops 0 to 7, then of the top. "top" delays the top alone by
  // the bound, "random" draws each synchronizer's delay anew at every edge.
  string spread = "top";
  int seed = 1;
  longint state;
  int delay_ps [SYNCHRONIZERS];
  logic [SYNCHRONIZERS-1:0] sync_rst_n = '0;

  function automatic int draw_delay();
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return int'((state >> 33) % longint'(BOUND_PS + 1));
  endfunction

  initial begin
    void'($value$plusargs("spread=%s", spread));
    void'($value$plusargs("seed=%d", seed));
    state = 64'h5851_f42d_4c95_7f2d ^ longint'(seed);
    for (int i = 0; i < SYNCHRONIZERS; i++) begin
      delay_ps[i] = 0;
    end
    case (spread)
      "top": delay_ps[SYNCHRONIZERS - 1] = BOUND_PS;
      "random": ;
      default: begin
        $display("BENCH FAIL: unknown spread %s", spread);
        $finish;
      end
    endcase
    $display("hwq_reset_spread_tb: rst_n delayed into the synchronizers, spread %s", spread);
  end

  always @(bench.rst_n) begin
    automatic logic value = bench.rst_n;
    if (spread == "random") begin
      for (int i = 0; i < SYNCHRONIZERS; i++) begin
        delay_ps[i] = draw_delay();
      end
    end
    for (int i = 0; i < SYNCHRONIZERS; i++) begin
      fork
        automatic int index = i;
        automatic real delay_ns = real'(delay_ps[i]) / 1000.0;
        begin
          #(delay_ns);
          sync_rst_n[index] = value;
        end
      join_none
    end
  end

  initial begin
    force bench.dut.u_stop0.u_reset_sync.rst_n = sync_rst_n[0];
    force bench.dut.u_stop1.u_reset_sync.rst_n = sync_rst_n[1];
    force bench.dut.u_stop2.u_reset_sync.rst_n = sync_rst_n[2];
    force bench.dut.u_stop3.u_reset_sync.rst_n = sync_rst_n[3];
    force bench.dut.u_stop4.u_reset_sync.rst_n = sync_rst_n[4];
    force bench.dut.u_stop5.u_reset_sync.rst_n = sync_rst_n[5];
    force bench.dut.u_stop6.u_reset_sync.rst_n = sync_rst_n[6];
    force bench.dut.u_stop7.u_reset_sync.rst_n = sync_rst_n[7];
    force bench.dut.u_reset_sync.rst_n = sync_rst_n[8];
  end

endmodule
