// Scan shift through every chain of a gate netlist, zero delay
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 19;
`else
  localparam int PORTS = 2;
`endif
  localparam int MARGIN = 128;
  localparam int REPORTED = 4;

  logic             clk = 1'b0;
  logic             scan_en = 1'b0;
  logic             test_mode = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  prc_top dut (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .beam_valid(1'b0),
    .beam_sym_start(1'b0),
    .beam_slot_start(1'b0),
    .beam_data('0),
    .meas_valid(1'b0),
    .meas_data('0),
    .meas_ready(),
    .ant_valid(),
    .ant_data(),
    .apb_clk(clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  logic rst_n = 1'b1;
  logic clk_en = 1'b1;

  prc_slice dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .clk_en(clk_en),
    .bcast_data('0),
    .bcast_start(1'b0),
    .bcast_subband('0),
    .bcast_bank(1'b0),
    .wgt_valid(1'b0),
    .wgt_bank(1'b0),
    .wgt_addr('0),
    .wgt_port('0),
    .wgt_data('0),
    .cfg_shift('0),
    .ant_valid(),
    .ant_data(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chains, flop taps and root gates from the netlist trace
`include "scan_chains.svh"

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  bit stream [CHAINS][CYCLES];
  int chain_of [TAPS];

  initial begin
    if (CHAINS != PORTS) begin
      $display("SCAN error traced %0d chains for %0d scan ports", CHAINS, PORTS);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        chain_of[OFFSET[chain] + position] = chain;
      end
    end
  end

  // sequences
  // Every chain gets its own xorshift stream, so a chain that picks up its
  // neighbour's input is caught too.
  task automatic fill(input int seed);
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1) ^ seed;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[31];
      end
    end
  endtask

  // gate state before shift
  task automatic check_asleep(input string phase);
    int pulses [GATES];
    for (int gate = 0; gate < GATES; gate++) pulses[gate] = 0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge clk);
      #1;
      for (int gate = 0; gate < GATES; gate++) begin
        pulses[gate] += int'(root_clk[gate]);
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("SCAN gate=%0d phase=%s enable=%0b idle_pulses=%0d", gate, phase,
               root_enable[gate], pulses[gate]);
    end
  endtask

  // shift and compare
  // Inputs change at the falling edge, results are read before the next one.
  task automatic shift(input string phase, input int seed);
    int out_checked [CHAINS];
    int out_errors [CHAINS];
    int flop_checked [CHAINS];
    int flop_errors [CHAINS];
    int pulses [GATES];
    int chain;
    int position;
    bit expected;

    fill(seed);
    for (chain = 0; chain < CHAINS; chain++) begin
      out_checked[chain] = 0;
      out_errors[chain] = 0;
      flop_checked[chain] = 0;
      flop_errors[chain] = 0;
    end
    for (int gate = 0; gate < GATES; gate++) pulses[gate] = 0;

    @(negedge clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      for (int gate = 0; gate < GATES; gate++) begin
        pulses[gate] += int'(root_clk[gate]);
      end
      @(negedge clk);

      for (chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = stream[chain][cycle - LENGTH[chain] + 1] ^ OUT_PARITY[chain];
          out_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (out_errors[chain] < REPORTED) begin
              $display("SCAN mismatch phase=%s chain=%0d cycle=%0d scan_out=%b expected=%b",
                       phase, chain, cycle, scan_out[chain], expected);
            end
            out_errors[chain]++;
          end
        end
      end

      for (int index = 0; index < TAPS; index++) begin
        chain = chain_of[index];
        position = index - OFFSET[chain];
        if (cycle >= position) begin
          expected = stream[chain][cycle - position] ^ TAP_PARITY[index];
          flop_checked[chain]++;
          if (tap[index] !== expected) begin
            if (flop_errors[chain] < REPORTED) begin
              $display("SCAN mismatch phase=%s chain=%0d cycle=%0d flop=%0d QN=%b expected=%b",
                       phase, chain, cycle, position, tap[index], expected);
            end
            flop_errors[chain]++;
          end
        end
      end

      if (cycle + 1 < CYCLES) begin
        for (chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle + 1];
      end
    end

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain=%0d phase=%s length=%0d cycles=%0d out_checked=%0d out_errors=%0d flop_checked=%0d flop_errors=%0d",
               chain, phase, LENGTH[chain], CYCLES, out_checked[chain], out_errors[chain],
               flop_checked[chain], flop_errors[chain]);
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("SCAN gate=%0d phase=%s shift_pulses=%0d cycles=%0d", gate, phase, pulses[gate], CYCLES);
    end
  endtask

  initial begin
`ifdef SCAN_TOP
    // from power-up, no functional reset
    repeat (4) @(negedge clk);
    shift("cold", 1);

    // core and APB reset, then idle until every slice gate has closed
    @(negedge clk);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (40) @(negedge clk);
    core_rst_n = 1'b1;
    #5 apb_rst_n = 1'b1;
    repeat (64) @(negedge clk);
    check_asleep("asleep");
    shift("asleep", 2);
`else
    // awake, clk_en high
    repeat (4) @(negedge clk);
    shift("awake", 1);

    // reset with clk_en low, then asleep
    @(negedge clk);
    clk_en = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    check_asleep("asleep");
    shift("asleep", 2);
`endif
    $display("SCAN done");
    $finish;
  end

endmodule
