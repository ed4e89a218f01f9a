// Cell latency testbench

`timescale 1ns/1ps

module cell_latency_tb;
  import qrd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint edges = 0;
  int errors = 0;

  // Boundary cell ports
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_op = BC_ROTATE;
  logic [3:0]  cmd_row = 4'd0;
  logic [47:0] cmd_x = '0;
  logic        out_valid;
  logic [1:0]  out_op;
  logic [7:0]  out_tag;
  logic        out_set;
  logic [3:0]  out_row;
  logic [17:0] out_c;
  logic [35:0] out_s;
  logic [35:0] out_w;
  logic        out_sat;
  logic [1:0]  diag_small;

  // Rotate processor ports
  logic        op_valid = 1'b0;
  logic [6:0]  op_addr = 7'd5;
  logic        op_write = 1'b0;
  logic        op_clear = 1'b0;
  logic [17:0] opr_c = '0;
  logic [35:0] opr_s = '0;
  logic [47:0] opr_x = '0;
  logic [1:0]  ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram0_rdata;
  logic [63:0] ram1_rdata;
  logic        x_valid;
  logic [47:0] x_out;
  logic        x_limit;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  qrd_boundary u_boundary (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_set    (1'b0),
    .cmd_row    (cmd_row),
    .cmd_x      (cmd_x),
    .cmd_beta   (17'h0F333),
    .cmd_tag    (8'd0),
    .out_valid  (out_valid),
    .out_op     (out_op),
    .out_tag    (out_tag),
    .out_set    (out_set),
    .out_row    (out_row),
    .out_c      (out_c),
    .out_s      (out_s),
    .out_w      (out_w),
    .out_sat    (out_sat),
    .chk_thresh (5'd10),
    .diag_small (diag_small)
  );

  // Register the parameters once on their way to the processor
  // qrd_sequencer loads rot_opr_c and rot_opr_s from the boundary cell output in the same way, and
  // that register is part of the boundary-cell latency.
  always_ff @(posedge clk) begin
    if (out_valid && out_op == BC_ROTATE) begin
      opr_c <= {1'b0, out_c[16:0]};
      opr_s <= out_s;
    end
  end

  qrd_rotate u_rotate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .op_valid   (op_valid),
    .op_ram     (2'b01),
    .op_addr    (op_addr),
    .op_write   (op_write),
    .op_product (1'b0),
    .op_clear   (op_clear),
    .opr_c      (opr_c),
    .opr_s      (opr_s),
    .opr_x      (opr_x),
    .ram_ce     (ram_ce),
    .ram_we     (ram_we),
    .ram_addr   (ram_addr),
    .ram_wdata  (ram_wdata),
    .ram0_rdata (ram0_rdata),
    .ram1_rdata (ram1_rdata),
    .x_valid    (x_valid),
    .x_out      (x_out),
    .x_limit    (x_limit)
  );

  qrd_sram u_ram0 (
    .clk       (clk),
    .ce        (ram_ce[0]),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram0_rdata),
    .scan_mode (1'b0)
  );

  qrd_sram u_ram1 (
    .clk       (clk),
    .ce        (ram_ce[1]),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram1_rdata),
    .scan_mode (1'b0)
  );

  // Edges at which the SRAM reads and writes, seen at the falling edge before them
  longint read_edge = -1;
  longint write_edge = -1;
  longint x_edge = -1;

  always @(negedge clk) begin
    if (rst_n && ram_ce[0] && !ram_we && read_edge < 0) begin
      read_edge = edges + 1;
    end
    if (rst_n && ram_ce[0] && ram_we && read_edge >= 0 && write_edge < 0) begin
      write_edge = edges + 1;
    end
    if (rst_n && x_valid && x_edge < 0) begin
      x_edge = edges;
    end
  end

  // Send one boundary command at the next falling edge; returns the edge that samples it
  task automatic boundary_command(input logic [1:0] op, input logic [47:0] x, output longint sampled);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_x = x;
    sampled = edges + 1;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  // Issue a processor read on every second cycle, as the schedule does, for a number of cycles
  // Parity 0 puts the reads on the edges an even number of cycles after the boundary command.
  task automatic reads_every_second_cycle(input int cycles, input int parity);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      op_valid = (i % 2) == parity;
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  // Edges from a ROTATE command to the processor's own copy of its parameters
  task automatic measure_boundary(input int parity, output int cycles);
    longint sampled;
    longint out_edge;
    longint param_edge;
    logic [16:0] new_c;
    logic [35:0] new_s;

    // Seed row 0 with a first rotation from a cleared diagonal
    boundary_command(BC_CLEAR, 48'd0, sampled);
    repeat (20) @(negedge clk);
    boundary_command(BC_ROTATE, {24'sd12000, 24'sd30000}, sampled);
    repeat (20) @(negedge clk);

    // The second rotation gives c above zero, which the processor has not held before
    out_edge = -1;
    param_edge = -1;
    fork
      boundary_command(BC_ROTATE, {24'sd9000, -24'sd21000}, sampled);
      reads_every_second_cycle(40, parity);
      begin
        while (param_edge < 0) begin
          @(negedge clk);
          if (out_valid && out_op == BC_ROTATE && out_edge < 0) begin
            out_edge = edges;
            new_c = out_c[16:0];
            new_s = out_s;
          end
          if (out_edge >= 0 && u_rotate.param_c === new_c && {u_rotate.param_s_q, u_rotate.param_s_i} === new_s) begin
            param_edge = edges;
          end
          if (edges > sampled + 60) begin
            break;
          end
        end
      end
    join
    if (out_edge < 0 || param_edge < 0) begin
      $display("cell_latency: no parameters at the processor within 60 cycles (reads on parity %0d)", parity);
      errors++;
      cycles = 999;
      return;
    end
    if (new_c == 17'd0) begin
      $display("cell_latency: the second rotation gave c = 0, so its arrival cannot be told apart");
      errors++;
    end
    cycles = int'(param_edge - sampled);
    $display("cell_latency: reads on parity %0d, command at edge %0d, c 0x%05h s 0x%09h at the boundary output at edge %0d, in the processor at edge %0d",
             parity, sampled, new_c, new_s, out_edge, param_edge);
  endtask

  // Edges from the R read to the rotated x' at the output and to the R' write
  task automatic measure_internal(output int x_cycles, output int write_cycles);
    // Clear the word first, so that the rotated values are known
    op_addr = 7'd9;
    @(negedge clk);
    op_valid = 1'b1;
    op_clear = 1'b1;
    @(negedge clk);
    op_valid = 1'b0;
    op_clear = 1'b0;
    repeat (4) @(negedge clk);

    // Rotate it with the parameters left from the boundary measurement
    read_edge = -1;
    write_edge = -1;
    x_edge = -1;
    op_write = 1'b1;
    opr_x = {24'sd4000, -24'sd7000};
    @(negedge clk);
    op_valid = 1'b1;
    @(negedge clk);
    op_valid = 1'b0;
    repeat (20) @(negedge clk);
    op_write = 1'b0;
    if (read_edge < 0 || write_edge < 0 || x_edge < 0) begin
      $display("cell_latency: the internal-cell update did not finish (read %0d, x' %0d, write %0d)", read_edge, x_edge,
               write_edge);
      errors++;
      x_cycles = 999;
      write_cycles = 999;
      return;
    end
    x_cycles = int'(x_edge - read_edge);
    write_cycles = int'(write_edge - read_edge);
    $display("cell_latency: R read at edge %0d, x' 0x%012h in the output register at edge %0d, R' written at edge %0d",
             read_edge, x_out, x_edge, write_edge);
  endtask

  initial begin
    int boundary_even;
    int boundary_odd;
    int boundary_cycles;
    int x_cycles;
    int write_cycles;

    // Reset with the clock gates open
    $display("cell_latency: reset");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Boundary cell, with the processor reads on either parity
    // A processor takes its parameter copy only in the cycle after one of its reads, so the figure is
    // the later of the two arrivals.
    $display("cell_latency: boundary cell");
    measure_boundary(0, boundary_even);
    repeat (20) @(negedge clk);
    measure_boundary(1, boundary_odd);
    boundary_cycles = (boundary_even > boundary_odd) ? boundary_even : boundary_odd;

    // Internal cell
    repeat (20) @(negedge clk);
    $display("cell_latency: internal cell");
    measure_internal(x_cycles, write_cycles);

    $display("cell_latency: x' after %0d cycles, R' after %0d cycles", x_cycles, write_cycles);
    $display("FIGURE boundary_latency_cycles %0d", boundary_cycles);
    $display("FIGURE internal_latency_cycles %0d", (x_cycles > write_cycles) ? x_cycles : write_cycles);
    if (errors == 0) begin
      $display("RESULT DONE");
    end else begin
      $display("RESULT ERROR %0d", errors);
    end
    $finish;
  end

endmodule
