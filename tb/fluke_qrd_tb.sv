// Fluke-QRD top-level testbench

`timescale 1ns/1ps

module fluke_qrd_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TRIGGER = 12'h008;
  localparam logic [11:0] REG_BETA = 12'h00C;
  localparam logic [11:0] REG_NCO_FREQ = 12'h010;
  localparam logic [11:0] REG_THRESH = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_CONFIG_PENDING = 12'h020;
  localparam logic [11:0] REG_TRIG_RESET_COUNT = 12'h024;
  localparam logic [11:0] REG_STATUS = 12'h100;
  localparam logic [11:0] REG_SOLVE_COUNT = 12'h104;
  localparam logic [11:0] REG_SOLVE_CYCLES = 12'h108;
  localparam logic [11:0] REG_TRIG_BUSY_COUNT = 12'h10C;
  localparam logic [11:0] REG_OVERRUN_COUNT = 12'h110;
  localparam logic [11:0] REG_CAPTURE_PHASE = 12'h114;
  localparam logic [11:0] REG_DPD_NEWEST = 12'h200;
  localparam logic [11:0] REG_DPD_SENT = 12'h280;
  localparam logic [11:0] REG_PIM_NEWEST = 12'h300;
  localparam logic [11:0] REG_PIM_SENT = 12'h380;

  localparam logic [31:0] ID_VALUE = 32'h51524401;

  // Register fields
  localparam logic [31:0] CTRL_ARM = 32'h1;
  localparam logic [31:0] CTRL_DPD_EN = 32'h2;
  localparam logic [31:0] CTRL_PIM_EN = 32'h4;
  localparam logic [31:0] IRQ_DPD_DONE = 32'h01;
  localparam logic [31:0] IRQ_PIM_DONE = 32'h02;
  localparam logic [31:0] IRQ_DPD_SINGULAR = 32'h04;
  localparam logic [31:0] IRQ_PIM_SINGULAR = 32'h08;
  localparam logic [31:0] IRQ_OVERRUN = 32'h10;
  localparam logic [31:0] IRQ_SOLVE_DONE = 32'h20;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_PIM_PENDING = 32'h2;

  // Case files
  localparam int MAX_CAPTURES = 6;
  localparam int CASE_FLAG_PHASE_ZERO = 1;
  localparam int CASE_FLAG_ACT_READY_LOW = 2;
  localparam int CASE_FLAG_BETA_RACE = 4;
  localparam int CASE_FLAG_PHASE_TABLE = 8;

  // Links, in the order of the expected files
  localparam int DPD = 0;
  localparam int PIM = 1;

  // Ready of a link receiver, which a word budget can also hold low
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // Timing
  localparam real SMP_PERIOD = 2.0345;
  localparam real FAB_PERIOD = 3.333;
  localparam int CLEAR_PASS_CYCLES = 68;
  localparam int SOLVE_CYCLES_LIMIT = 37000;

  // Ports
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [127:0] act_basis;
  logic [31:0] act_sample;
  logic [35:0] act_coef_data;
  logic [3:0] act_coef_index;
  logic act_coef_valid;
  logic act_coef_ready;
  logic [31:0] obs_sample;
  logic [31:0] res_sample;
  logic obs_trigger = 1'b0;
  logic [35:0] pim_coef_data;
  logic [3:0] pim_coef_index;
  logic pim_coef_valid;
  logic pim_coef_ready;
  logic pim_nco_sync;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fluke_qrd dut (.*);

  // The bench is the only master and the slave the only one on the bus
  assign ahb_hready = ahb_hreadyout;

  // Run state
  string test_name;

  // Kept as a variable so that Verilator does not unroll the per-word loops at every call site
  int set_words = 16;
  real core_period = 1.111;
  int errors = 0;
  real deadline_ns = 1.0e9;
  longint core_cycles = 0;
  longint smp_edges = 0;

  // Case data
  string case_name;
  logic [31:0] case_words [0:7];
  logic [223:0] samples [0:MAX_CAPTURES*128-1];
  logic [39:0] expected [0:MAX_CAPTURES*34-1];
  logic [39:0] expected_alt [0:MAX_CAPTURES*34-1];
  logic [31:0] phase_table [0:MAX_CAPTURES*4-1];
  int case_captures;

  // Restart mark that the captures of a phase table count from
  longint phase_mark = -1;

  // Sample stream
  int stream_base = 0;
  int stream_index = 0;
  bit trigger_request = 1'b0;
  int trigger_pulses = 0;
  longint trigger_core_cycle;
  longint trigger_smp_edge;

  // Link receivers
  int ready_mode [0:1];
  int ready_budget [0:1];
  bit link_quiet [0:1];
  bit link_hold_exempt [0:1];
  bit link_checking = 1'b0;
  int next_index [0:1];
  int set_count [0:1];
  int word_count [0:1];
  logic [35:0] partial_set [0:1][0:15];
  logic [35:0] received [0:1][0:15][0:15];
  longint last_accept_cycle [0:1];
  bit prev_stall [0:1];
  logic [35:0] prev_data [0:1];
  logic [3:0] prev_index [0:1];

  // Zero PIM set that follows a core or sample reset
  bit reset_set_due [0:1];
  bit in_reset_set [0:1];
  int reset_sets [0:1];

  // Words compared with the case as they arrive
  bit word_check [0:1];
  int word_check_capture [0:1];

  // Word taken at a falling edge, checked again at the transfer edge
  bit took_word [0:1];
  logic [35:0] took_data [0:1];
  logic [3:0] took_index [0:1];

  // Samples marked by pim_nco_sync, and sample 0 of each capture
  longint nco_sync_edges [$];
  longint capture_edges [$];

  // Reset edge watch, present only when the bench runs inside reset_edge_tb
  localparam int WATCH_NETS = 16;
  bit reset_watch_present = 1'b0;
  bit reset_watch_armed = 1'b0;
  int reset_watch_nets = 0;
  int reset_watch_changes [0:WATCH_NETS-1];
  int reset_watch_late [0:WATCH_NETS-1];
  string reset_watch_names [0:WATCH_NETS-1];

  // Interrupt watch
  bit irq_must_be_low = 1'b0;
  bit irq_seen_high = 1'b0;

  // AHB master state
  bit ahb_busy = 1'b0;
  real ahb_start_ns;

  // Messages
  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic string link_name(input int link);
    return (link == DPD) ? "DPD" : "PIM";
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %s: %s", now(), message);
    end
  endtask

  task automatic note(input string message);
    $display("[%s] %s", now(), message);
  endtask

  task automatic check_value(input string what, input logic [31:0] seen, input logic [31:0] want);
    if (seen === want) begin
      $display("  check %s: 0x%08h, expected 0x%08h, ok", what, seen, want);
    end else begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, want));
    end
  endtask

  // An access to core state in a core reset ends with ERROR at once
  task automatic check_error_at_once(input string what, input bit error, input int waits);
    check_value($sformatf("response to %s", what), 32'(error), 32'h1);
    if (waits > 2) begin
      fail($sformatf("%s: ERROR came after %0d wait states", what, waits));
    end
  endtask

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    smp_clk = 1'b0;
    #0.29;
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.71;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge smp_clk) begin
    smp_edges <= smp_edges + 1;
  end

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, deadline_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Sample stream and trigger, driven away from the sampling edge
  always @(negedge smp_clk) begin
    if (trigger_request) begin
      stream_index = 0;
      trigger_request = 1'b0;
      trigger_pulses = 1;
      trigger_core_cycle = core_cycles;
      trigger_smp_edge = smp_edges + 1;
    end
    obs_trigger = (trigger_pulses > 0);
    if (trigger_pulses > 0) begin
      trigger_pulses--;
    end
    {res_sample, obs_sample, act_sample, act_basis} = samples[stream_base + stream_index];
    stream_index = (stream_index + 1) % 128;
  end

  // Link receivers: both links are sampled in the middle of the smp cycle
  task automatic accept_word(input int link, input logic [3:0] index, input logic [35:0] data);
    if (int'(index) != next_index[link]) begin
      fail($sformatf("%s link sent word index %0d where index %0d was due", link_name(link), index, next_index[link]));
    end

    // Take a set that starts with a zero word after a reset as the reset set
    if (index == 4'd0) begin
      in_reset_set[link] = reset_set_due[link] && data === 36'h0;
      reset_set_due[link] = 1'b0;
    end
    if (in_reset_set[link]) begin
      if (data !== 36'h0) begin
        fail($sformatf("%s link: word %0d of the set after the reset is 0x%09h, not zero", link_name(link), index, data));
      end
      next_index[link] = int'(index) + 1;
      if (index == 4'd15) begin
        in_reset_set[link] = 1'b0;
        reset_sets[link]++;
        next_index[link] = 0;
        note($sformatf("%s link: zero set after the reset received in full", link_name(link)));
      end
      return;
    end
    if (link_quiet[link]) begin
      fail($sformatf("%s link: word %0d taken where only a zero set after a reset may be sent", link_name(link), index));
    end
    if (word_check[link] && data !== expected_word(word_check_capture[link], link, int'(index), 1'b0)) begin
      fail($sformatf("%s link: word %0d is 0x%09h, expected 0x%09h (case %s capture %0d)", link_name(link), index, data,
                     expected_word(word_check_capture[link], link, int'(index), 1'b0), case_name,
                     word_check_capture[link] + 1));
    end
    partial_set[link][index] = data;
    next_index[link] = int'(index) + 1;
    word_count[link]++;
    if (index == 4'd15) begin
      if (set_count[link] < 16) begin
        for (int i = 0; i < set_words; i++) begin
          received[link][set_count[link]][i] = partial_set[link][i];
        end
      end
      set_count[link]++;
      next_index[link] = 0;
      last_accept_cycle[link] = core_cycles;
      note($sformatf("%s link: set %0d received in full", link_name(link), set_count[link]));
    end
  endtask

  always @(negedge smp_clk) begin
    for (int link = 0; link < 2; link++) begin
      logic valid;
      logic ready;
      logic [35:0] data;
      logic [3:0] index;
      valid = (link == DPD) ? act_coef_valid : pim_coef_valid;
      data = (link == DPD) ? act_coef_data : pim_coef_data;
      index = (link == DPD) ? act_coef_index : pim_coef_index;

      // Check the word on offer
      if (link_checking && link_quiet[link] && !reset_set_due[link] && !in_reset_set[link] && valid) begin
        fail($sformatf("%s link: valid is high where no word may be offered", link_name(link)));
      end
      if (link_checking && prev_stall[link] && !link_hold_exempt[link]) begin
        if (!valid) begin
          fail($sformatf("%s link: valid dropped while ready was low", link_name(link)));
        end else if (data !== prev_data[link] || index !== prev_index[link]) begin
          fail($sformatf("%s link: word changed while ready was low (index %0d to %0d)", link_name(link), prev_index[link], index));
        end
      end

      // Choose ready
      case (ready_mode[link])
        READY_LOW: ready = 1'b0;
        READY_HIGH: ready = 1'b1;
        default: ready = ($urandom_range(0, 3) != 0);
      endcase
      if (ready_budget[link] == 0) begin
        ready = 1'b0;
      end
      if (link == DPD) begin
        act_coef_ready = ready;
      end else begin
        pim_coef_ready = ready;
      end

      // Take the word
      took_word[link] = 1'b0;
      if (link_checking && valid && ready && (!link_quiet[link] || reset_set_due[link] || in_reset_set[link])) begin
        accept_word(link, index, data);
        took_word[link] = 1'b1;
        took_data[link] = data;
        took_index[link] = index;
        if (ready_budget[link] > 0) begin
          ready_budget[link]--;
        end
      end
      prev_stall[link] = valid && !ready;
      prev_data[link] = data;
      prev_index[link] = index;
    end
  end

  task automatic flush_link(input int link);
    next_index[link] = 0;
    prev_stall[link] = 1'b0;
    in_reset_set[link] = 1'b0;
  endtask

  // The word taken at the falling edge must still be offered at the rising edge that transfers it
  always @(posedge smp_clk) begin
    for (int link = 0; link < 2; link++) begin
      logic valid;
      logic [35:0] data;
      logic [3:0] index;
      valid = (link == DPD) ? act_coef_valid : pim_coef_valid;
      data = (link == DPD) ? act_coef_data : pim_coef_data;
      index = (link == DPD) ? act_coef_index : pim_coef_index;
      if (took_word[link] && (valid !== 1'b1 || data !== took_data[link] || index !== took_index[link])) begin
        fail($sformatf("%s link: word %0d changed before its transfer edge (valid %b, index %0d, data 0x%09h)",
                       link_name(link), took_index[link], valid, index, data));
      end
      took_word[link] = 1'b0;
    end
  end

  // A core or sample reset makes a zero PIM set due
  always @(negedge core_rst_n or negedge smp_rst_n) begin
    reset_set_due[PIM] = 1'b1;
  end

  // Record the samples that pim_nco_sync marks
  always @(negedge smp_clk) begin
    if (pim_nco_sync === 1'b1) begin
      nco_sync_edges.push_back(smp_edges + 1);
    end
    if (link_checking && pim_nco_sync !== 1'b0 && pim_nco_sync !== 1'b1) begin
      fail("pim_nco_sync is unknown");
    end
  end

  // Interrupt watch
  always @(negedge fab_clk) begin
    if (irq_must_be_low && irq !== 1'b0) begin
      irq_seen_high = 1'b1;
      fail("irq is high while no enabled IRQ_STATUS bit may be set");
    end
  end

  // AHB-Lite master: one process runs the transfers that the tasks below request
  event ahb_go;
  event ahb_finished;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0] request_size;
  bit request_aligned;
  bit request_checked;
  int request_count;
  logic [31:0] block_data [0:31];
  bit response_error;
  int response_waits;

  function automatic bit is_fab_register(input logic [11:0] address);
    return address <= REG_TRIG_RESET_COUNT;
  endfunction

  initial begin
    forever begin
      bit first_error;
      int waits;
      logic [11:0] address;
      @(ahb_go);
      for (int word = 0; word < request_count; word++) begin
        address = request_address + 12'(4 * word);

        // Address phase, from the next falling edge unless the caller is on one
        if (!request_aligned || word > 0) begin
          @(negedge fab_clk);
        end
        ahb_start_ns = $realtime;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = request_write;
        ahb_hsize = request_size;
        ahb_hburst = 3'b000;
        ahb_hprot = 4'b0011;
        waits = 0;
        while (ahb_hready !== 1'b1 && waits < 300) begin
          @(negedge fab_clk);
          waits++;
        end

        // Data phase until HREADYOUT
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = request_write ? request_wdata : 32'h0;
        waits = 0;
        first_error = 1'b0;
        while (ahb_hreadyout !== 1'b1 && waits < 300) begin
          first_error = (ahb_hresp === 1'b1);
          @(negedge fab_clk);
          waits++;
        end
        block_data[word] = ahb_hrdata;
        response_error = (ahb_hresp === 1'b1);
        response_waits = waits;

        // Protocol and, where asked, OKAY without wait states for fabric registers
        if (waits >= 300) begin
          fail($sformatf("AHB %s of 0x%03h: no response after 300 fab cycles", request_write ? "write" : "read", address));
          response_error = 1'b1;
        end else if (response_error && !first_error) begin
          fail($sformatf("AHB %s of 0x%03h: ERROR without its first cycle (HREADYOUT low with HRESP high)",
                         request_write ? "write" : "read", address));
        end
        if (request_checked && response_error) begin
          fail($sformatf("AHB %s of 0x%03h got ERROR", request_write ? "write" : "read", address));
        end
        if (request_checked && is_fab_register(address) && waits != 0) begin
          fail($sformatf("AHB %s of fabric register 0x%03h took %0d wait states", request_write ? "write" : "read",
                         address, waits));
        end
      end
      -> ahb_finished;
    end
  end

  task automatic ahb_request(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input logic [2:0] size, input bit aligned, input bit checked, input int count);
    if (ahb_busy) begin
      fail("two AHB transfers started at once in the bench");
    end
    ahb_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_aligned = aligned;
    request_checked = checked;
    request_count = count;
    -> ahb_go;
    @(ahb_finished);
    ahb_busy = 1'b0;
  endtask

  // One transfer whose response the caller judges
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit aligned, output logic [31:0] rdata,
                              output bit error, output int waits);
    ahb_request(write, address, wdata, size, aligned, 1'b0, 1);
    rdata = block_data[0];
    error = response_error;
    waits = response_waits;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_request(1'b0, address, 32'h0, 3'd2, 1'b0, 1'b1, 1);
    data = block_data[0];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_request(1'b1, address, data, 3'd2, 1'b0, 1'b1, 1);
  endtask

  // Back-to-back transfers: each address phase overlaps the data phase before it
  localparam int PIPE_DEPTH = 16;
  bit pipe_write [0:PIPE_DEPTH-1];
  logic [11:0] pipe_address [0:PIPE_DEPTH-1];
  logic [31:0] pipe_wdata [0:PIPE_DEPTH-1];
  logic [31:0] pipe_rdata [0:PIPE_DEPTH-1];
  bit pipe_error [0:PIPE_DEPTH-1];

  task automatic ahb_pipelined(input int count);
    int presented;
    int in_data;
    int next;
    int cycles;
    ahb_busy = 1'b1;
    in_data = -1;
    next = 1;
    presented = 0;
    cycles = 0;
    @(negedge fab_clk);
    forever begin
      if (presented >= 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = pipe_address[presented];
        ahb_hwrite = pipe_write[presented];
        ahb_hsize = 3'd2;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      ahb_hwdata = (in_data >= 0 && pipe_write[in_data]) ? pipe_wdata[in_data] : 32'h0;
      if (ahb_hready === 1'b1) begin
        if (in_data >= 0) begin
          pipe_rdata[in_data] = ahb_hrdata;
          pipe_error[in_data] = (ahb_hresp === 1'b1);
        end
        in_data = presented;
        presented = (next < count) ? next : -1;
        if (next < count) begin
          next++;
        end
      end
      if (in_data < 0 && presented < 0) begin
        break;
      end
      cycles++;
      if (cycles > 2000) begin
        fail("back-to-back AHB transfers: no end after 2000 fab cycles");
        break;
      end
      @(negedge fab_clk);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_busy = 1'b0;
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    ahb_read(address, data);
    check_value($sformatf("%s (0x%03h)", name, address), data, want);
  endtask

  task automatic read_field(input logic [11:0] address, input int low, input int width, output int value);
    logic [31:0] data;
    ahb_read(address, data);
    value = int'((data >> low) & ((32'h1 << width) - 1));
  endtask

  // Case files
  function automatic logic [35:0] expected_word(input int capture, input int link, input int index, input bit alternate);
    logic [39:0] line;
    line = alternate ? expected_alt[capture * 34 + link * 17 + index] : expected[capture * 34 + link * 17 + index];
    return line[35:0];
  endfunction

  function automatic logic [7:0] expected_status(input int capture, input int link);
    logic [39:0] line;
    line = expected[capture * 34 + link * 17 + 16];
    return line[7:0];
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < 8; i++) begin
      case_words[i] = 32'h0;
    end
    for (int i = 0; i < MAX_CAPTURES * 128; i++) begin
      samples[i] = '0;
    end
    for (int i = 0; i < MAX_CAPTURES * 34; i++) begin
      expected[i] = '0;
      expected_alt[i] = '0;
    end
    for (int i = 0; i < MAX_CAPTURES * 4; i++) begin
      phase_table[i] = '0;
    end
    $readmemh({folder, "/case.hex"}, case_words);
    case_captures = int'(case_words[0]);
    if (case_captures < 1 || case_captures > MAX_CAPTURES) begin
      fail($sformatf("case %s: %0d captures in case.hex", name, case_captures));
      case_captures = 0;
      return;
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/expected.hex"}, expected);
    if ((case_words[5] & CASE_FLAG_BETA_RACE) != 0) begin
      $readmemh({folder, "/expected_alt.hex"}, expected_alt);
    end
    if ((case_words[5] & CASE_FLAG_PHASE_TABLE) != 0) begin
      $readmemh({folder, "/phase.hex"}, phase_table);
    end
    note($sformatf("case %s: %0d captures, CTRL 0x%0h, BETA 0x%0h, NCO_FREQ 0x%0h, THRESH %0d, flags 0x%0h",
                   name, case_captures, case_words[1], case_words[2], case_words[3], case_words[4], case_words[5]));
  endtask

  // Start-up: every domain in reset, then released one after another
  task automatic start_up();
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #40;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    note("resets released");
    repeat (8) @(negedge smp_clk);
    link_checking = 1'b1;
    wait_core_ready(5000.0);
    wait_config_copied();
    wait_idle(5000.0);
  endtask

  // Wait until core registers answer OKAY after a core reset
  task automatic wait_core_ready(input real limit_ns);
    logic [31:0] data;
    bit error;
    int waits;
    real start;
    start = $realtime;
    error = 1'b1;
    while (error && $realtime - start < limit_ns) begin
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b0, data, error, waits);
    end
    if (error) begin
      fail($sformatf("core registers still answer ERROR %0.0f ns after the core reset", limit_ns));
    end else begin
      note("core registers answer OKAY");
    end
  endtask

  task automatic wait_config_copied();
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'h1;
    while (data[0] && polls < 200) begin
      ahb_read(REG_CONFIG_PENDING, data);
      polls++;
    end
    if (data[0]) begin
      fail("CONFIG_PENDING stays set after 200 reads");
    end
  endtask

  task automatic configure(input logic [31:0] ctrl, input logic [31:0] beta, input logic [31:0] freq,
                           input logic [31:0] thresh);
    note($sformatf("configure CTRL 0x%0h, BETA 0x%0h, NCO_FREQ 0x%0h, THRESH %0d", ctrl, beta, freq, thresh));
    ahb_write(REG_CTRL, ctrl);
    ahb_write(REG_BETA, beta);
    ahb_write(REG_NCO_FREQ, freq);
    ahb_write(REG_THRESH, thresh);
    wait_config_copied();
  endtask

  // Triggers
  task automatic select_capture(input int capture);
    stream_base = capture * 128;
  endtask

  task automatic trigger_capture(input int capture);
    select_capture(capture);

    // A zero set after a reset can only come before an accepted trigger
    reset_set_due[PIM] = 1'b0;
    trigger_request = 1'b1;
    while (trigger_request) begin
      @(negedge smp_clk);
    end
    capture_edges.push_back(trigger_smp_edge);
    note($sformatf("obs_trigger for capture %0d at smp edge %0d", capture + 1, trigger_smp_edge));
  endtask

  task automatic pulse_obs_trigger(input int edges);
    @(negedge smp_clk);
    trigger_pulses = edges;
    while (trigger_pulses > 0) begin
      @(negedge smp_clk);
    end
  endtask

  // Wait for the solver: SOLVE_COUNT reaches count
  task automatic wait_solves(input int count, input real limit_ns);
    int solves;
    int refused;
    real start;
    start = $realtime;
    solves = -1;
    while (solves < count && $realtime - start < limit_ns) begin
      #1000;
      read_field(REG_SOLVE_COUNT, 0, 16, solves);
    end
    if (solves < count) begin
      read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
      fail($sformatf("SOLVE_COUNT is %0d after %0.0f ns, expected %0d (TRIG_BUSY_COUNT %0d)", solves, limit_ns, count, refused));
    end else begin
      note($sformatf("SOLVE_COUNT reached %0d", solves));
    end
  endtask

  // Wait until a trigger would be accepted: not busy and no PIM set pending
  task automatic wait_idle(input real limit_ns);
    logic [31:0] status;
    real start;
    start = $realtime;
    ahb_read(REG_STATUS, status);
    while ((status & (STATUS_BUSY | STATUS_PIM_PENDING)) != 0 && $realtime - start < limit_ns) begin
      #500;
      ahb_read(REG_STATUS, status);
    end
    if ((status & (STATUS_BUSY | STATUS_PIM_PENDING)) != 0) begin
      fail($sformatf("STATUS 0x%08h: solver not idle after %0.0f ns", status, limit_ns));
    end
    repeat (16) @(negedge smp_clk);
  endtask

  task automatic wait_sets(input int link, input int count, input real limit_ns);
    real start;
    start = $realtime;
    while (set_count[link] < count && $realtime - start < limit_ns) begin
      @(negedge smp_clk);
    end
    if (set_count[link] < count) begin
      fail($sformatf("%s link: %0d sets received after %0.0f ns, expected %0d", link_name(link), set_count[link], limit_ns, count));
    end
  endtask

  task automatic wait_words(input int link, input int count, input real limit_ns);
    real start;
    start = $realtime;
    while (word_count[link] < count && $realtime - start < limit_ns) begin
      @(negedge smp_clk);
    end
    if (word_count[link] < count) begin
      fail($sformatf("%s link: %0d words received after %0.0f ns, expected %0d", link_name(link), word_count[link], limit_ns, count));
    end
  endtask

  // Comparisons
  function automatic bit set_matches(input int link, input int set, input int capture, input bit alternate);
    for (int i = 0; i < set_words; i++) begin
      if (received[link][set][i] !== expected_word(capture, link, i, alternate)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic compare_set(input int link, input int set, input int capture);
    int wrong;
    wrong = 0;
    for (int i = 0; i < set_words; i++) begin
      if (received[link][set][i] !== expected_word(capture, link, i, 1'b0)) begin
        wrong++;
        fail($sformatf("%s set %0d word %0d: 0x%09h, expected 0x%09h (case %s capture %0d)", link_name(link), set + 1, i,
                       received[link][set][i], expected_word(capture, link, i, 1'b0), case_name, capture + 1));
      end
    end
    if (wrong == 0) begin
      $display("  check %s set %0d against case %s capture %0d: 16 words match", link_name(link), set + 1, case_name, capture + 1);
    end
  endtask

  function automatic logic [31:0] sign_extend(input logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  // Read back one coefficient buffer and compare it with 16 words
  task automatic compare_buffer(input string name, input logic [11:0] base, input logic [35:0] words [0:15]);
    int wrong;
    ahb_request(1'b0, base, 32'h0, 3'd2, 1'b0, 1'b1, 32);
    wrong = 0;
    for (int i = 0; i < set_words; i++) begin
      if (block_data[2 * i] !== sign_extend(words[i][17:0]) || block_data[2 * i + 1] !== sign_extend(words[i][35:18])) begin
        wrong++;
        fail($sformatf("%s word %0d reads I 0x%08h Q 0x%08h, expected I 0x%08h Q 0x%08h", name, i, block_data[2 * i],
                       block_data[2 * i + 1], sign_extend(words[i][17:0]), sign_extend(words[i][35:18])));
      end
    end
    if (wrong == 0) begin
      $display("  check %s: 16 words read back as expected", name);
    end
  endtask

  task automatic compare_buffer_with_case(input string name, input logic [11:0] base, input int link, input int capture);
    logic [35:0] words [0:15];
    for (int i = 0; i < set_words; i++) begin
      words[i] = expected_word(capture, link, i, 1'b0);
    end
    compare_buffer($sformatf("%s after capture %0d of case %s", name, capture + 1, case_name), base, words);
  endtask

  task automatic compare_buffer_with_received(input string name, input logic [11:0] base, input int link, input int set);
    logic [35:0] words [0:15];
    for (int i = 0; i < set_words; i++) begin
      words[i] = received[link][set][i];
    end
    compare_buffer(name, base, words);
  endtask

  task automatic check_causes(input int capture, input logic [31:0] ctrl);
    logic [31:0] status;
    ahb_read(REG_STATUS, status);
    if ((ctrl & CTRL_DPD_EN) != 0) begin
      check_value($sformatf("STATUS DPD cause after capture %0d", capture + 1), (status >> 4) & 32'h7,
                  32'(expected_status(capture, DPD) & 8'h7));
    end
    if ((ctrl & CTRL_PIM_EN) != 0) begin
      check_value($sformatf("STATUS PIM cause after capture %0d", capture + 1), (status >> 8) & 32'h7,
                  32'(expected_status(capture, PIM) & 8'h7));
    end
  endtask

  // Trigger a capture of a phase table a given number of edges after the restart mark
  // A new word restarts the NCO once its copy reaches the sample clock, so the mark is taken from the marks
  // recorded after the write. Sample 0 then has the phase NCO_FREQ times the count.
  task automatic trigger_at_phase(input int capture);
    logic [31:0] freq;
    logic [31:0] phase;
    longint count;
    longint written;
    longint target;
    int waited;
    freq = phase_table[capture * 4];
    count = longint'(phase_table[capture * 4 + 1]);
    phase = phase_table[capture * 4 + 2];
    if (freq * 32'(count) !== phase) begin
      fail($sformatf("case %s capture %0d: phase.hex gives phase 0x%08h, not NCO_FREQ times the count", case_name,
                     capture + 1, phase));
    end

    // Restart the NCO with the new word
    if (phase_table[capture * 4 + 3][0]) begin
      written = smp_edges;
      ahb_write(REG_NCO_FREQ, freq);
      wait_config_copied();
      waited = 0;
      while (marks_since(written) == 0 && waited < 200) begin
        @(negedge smp_clk);
        waited++;
      end
      repeat (4) @(negedge smp_clk);
      check_value($sformatf("pim_nco_sync marks after NCO_FREQ 0x%08h", freq), 32'(marks_since(written)), 32'd1);
      phase_mark = last_mark();
    end
    if (phase_mark < 0) begin
      fail($sformatf("case %s capture %0d: no restart mark to count from", case_name, capture + 1));
      return;
    end

    // Trigger at the edge of the count
    target = phase_mark + count;
    if (smp_edges + 2 > target) begin
      fail($sformatf("case %s capture %0d: edge %0d after the mark has passed before the solver was idle", case_name,
                     capture + 1, count));
      return;
    end
    while (smp_edges + 2 < target) begin
      @(negedge smp_clk);
    end

    // Request after the stream process has run at this falling edge, so that the next one takes it
    #0.1;
    trigger_capture(capture);
    check_value($sformatf("sample 0 edges after the mark, capture %0d", capture + 1), 32'(trigger_smp_edge - phase_mark),
                32'(count));
    note($sformatf("capture %0d: NCO_FREQ 0x%08h, sample 0 at %0d edges after the mark, phase 0x%08h", capture + 1,
                   freq, count, phase));
  endtask

  task automatic check_capture_phase(input int capture);
    logic [31:0] data;
    ahb_read(REG_CAPTURE_PHASE, data);
    check_value($sformatf("CAPTURE_PHASE of capture %0d", capture + 1), data, phase_table[capture * 4 + 2]);
  endtask

  // One capture of the loaded case, with ready high on every link that the case does not hold low
  int sent_before [0:1];
  int solve_base = 0;

  task automatic run_capture(input int capture, input logic [31:0] ctrl, input bit race, output int race_outcome);
    bit sends [0:1];
    int sets_due [0:1];
    race_outcome = 0;
    for (int link = 0; link < 2; link++) begin
      logic [31:0] enable;
      enable = (link == DPD) ? CTRL_DPD_EN : CTRL_PIM_EN;
      sends[link] = ((ctrl & enable) != 0) && (expected_status(capture, link) & 8'h20) != 0;
      sets_due[link] = sent_before[link] + (sends[link] ? 1 : 0);
    end
    wait_idle(60000.0);

    // Write BETA and NCO_FREQ in the cycles around the trigger
    if (race) begin
      note($sformatf("BETA 0x%0h and NCO_FREQ 0x%0h written around the trigger", case_words[6], case_words[3]));
      fork
        begin
          ahb_write(REG_BETA, case_words[6]);
          ahb_write(REG_NCO_FREQ, case_words[3]);
        end
        begin
          @(negedge fab_clk);
          trigger_capture(capture);
        end
      join
      wait_config_copied();
    end else if ((case_words[5] & CASE_FLAG_PHASE_TABLE) != 0) begin
      trigger_at_phase(capture);
    end else begin
      trigger_capture(capture);
    end

    // Sets on links with ready high arrive in capture order
    for (int link = 0; link < 2; link++) begin
      if (sends[link] && ready_mode[link] != READY_LOW && ready_budget[link] != 0) begin
        wait_sets(link, sets_due[link], 60000.0);
      end
    end
    wait_solves(solve_base + capture + 1, 60000.0);

    // Compare what was sent, or what the link keeps
    for (int link = 0; link < 2; link++) begin
      logic [31:0] enable;
      enable = (link == DPD) ? CTRL_DPD_EN : CTRL_PIM_EN;
      if ((ctrl & enable) == 0) begin
        continue;
      end
      if (sends[link] && ready_mode[link] != READY_LOW && ready_budget[link] != 0) begin
        if (race && capture == case_captures - 1) begin
          if (set_matches(link, sets_due[link] - 1, capture, 1'b0)) begin
            race_outcome |= 1 << (2 * link);
          end else if (set_matches(link, sets_due[link] - 1, capture, 1'b1)) begin
            race_outcome |= 2 << (2 * link);
          end else begin
            compare_set(link, sets_due[link] - 1, capture);
          end
        end else begin
          compare_set(link, sets_due[link] - 1, capture);
        end
      end else if (!sends[link]) begin
        compare_buffer_with_case($sformatf("%s_NEWEST", link_name(link)), (link == DPD) ? REG_DPD_NEWEST : REG_PIM_NEWEST,
                                 link, capture);
      end
      sent_before[link] = sets_due[link];
    end
    check_causes(capture, ctrl);
    if ((case_words[5] & CASE_FLAG_PHASE_TABLE) != 0) begin
      check_capture_phase(capture);
    end
  endtask

  // A whole case, with those of its sets that sets selects
  task automatic run_case(input string name, input logic [31:0] sets);
    int race_outcome;
    bit race;
    logic [31:0] ctrl;
    load_case(name);
    if (case_captures == 0) begin
      return;
    end
    ctrl = case_words[1] & sets;
    for (int link = 0; link < 2; link++) begin
      link_quiet[link] = (ctrl & ((link == DPD) ? CTRL_DPD_EN : CTRL_PIM_EN)) == 0;
    end
    race = (case_words[5] & CASE_FLAG_BETA_RACE) != 0;
    if (race && case_words[6] == 0) begin
      fail($sformatf("case %s: case.hex gives no BETA to write at the trigger", name));
      return;
    end
    if ((case_words[5] & (CASE_FLAG_PHASE_ZERO | CASE_FLAG_PHASE_TABLE)) == 0 && (ctrl & CTRL_PIM_EN) != 0) begin
      fail($sformatf("case %s: PIM words need a zero NCO phase or a phase table", name));
    end
    configure(ctrl | CTRL_ARM, case_words[2], case_words[3], case_words[4]);
    sent_before[DPD] = set_count[DPD];
    sent_before[PIM] = set_count[PIM];
    for (int capture = 0; capture < case_captures; capture++) begin
      run_capture(capture, ctrl, race && capture == case_captures - 1, race_outcome);
    end
    if (race) begin
      int outcome;
      outcome = race_outcome;
      if ((ctrl & CTRL_DPD_EN) != 0 && (ctrl & CTRL_PIM_EN) != 0 && outcome != 5 && outcome != 10) begin
        fail($sformatf("config race: the sets of one capture follow different BETA values (outcome 0x%0h)", outcome));
      end else if (outcome == 0) begin
        fail("config race: the last capture matches neither the new nor the old BETA");
      end else if ((outcome & 5) != 0) begin
        note("config race: the BETA written at the trigger took effect at that capture (expected.hex)");
      end else begin
        note("config race: the BETA written at the trigger took effect at the next capture (expected_alt.hex)");
      end
    end
  endtask

  // Core reset pulse between cases, waiting for the clear pass
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    flush_link(DPD);
    flush_link(PIM);
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    note("core reset pulsed");
    wait_core_ready(5000.0);
    wait_config_copied();
    wait_idle(5000.0);
    sent_before[DPD] = set_count[DPD];
    sent_before[PIM] = set_count[PIM];
  endtask

  // Runs
  task automatic test_workload();
    longint last;
    int figure;
    logic [31:0] data;
    load_case("workload");
    if (case_captures != 1) begin
      fail("workload: the case must have one capture");
      return;
    end
    configure(case_words[1] | CTRL_ARM, case_words[2], case_words[3], case_words[4]);
    ahb_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);
    trigger_capture(0);
    for (int link = 0; link < 2; link++) begin
      if ((expected_status(0, link) & 8'h20) != 0) begin
        wait_sets(link, 1, 45000.0);
        compare_set(link, 0, 0);
      end
    end
    last = (last_accept_cycle[DPD] > last_accept_cycle[PIM]) ? last_accept_cycle[DPD] : last_accept_cycle[PIM];
    figure = int'(last - trigger_core_cycle);
    $display("FIGURE solve_cycles %0d", figure);
    if (figure > SOLVE_CYCLES_LIMIT) begin
      fail($sformatf("solve_cycles %0d is over %0d", figure, SOLVE_CYCLES_LIMIT));
    end else begin
      $display("  check solve_cycles %0d against at most %0d, ok", figure, SOLVE_CYCLES_LIMIT);
    end
    check_causes(0, case_words[1]);
    check_register("SOLVE_COUNT", REG_SOLVE_COUNT, 32'd1);
    ahb_read(REG_SOLVE_CYCLES, data);
    if (data == 0 || int'(data) > figure) begin
      fail($sformatf("SOLVE_CYCLES %0d, expected between 1 and the measured %0d", data, figure));
    end else begin
      $display("  check SOLVE_CYCLES %0d within the measured %0d, ok", data, figure);
    end
    check_value("irq with SOLVE_DONE enabled", {31'h0, irq}, 32'h1);
    check_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_DPD_DONE | IRQ_PIM_DONE | IRQ_SOLVE_DONE);
  endtask

  task automatic test_converge();
    logic [31:0] ctrl;
    logic [31:0] status;
    int race_outcome;
    int refused;
    load_case("converge");
    if (case_captures < 2) begin
      fail("converge: the case must have at least two captures");
      return;
    end
    ctrl = case_words[1];
    configure(ctrl | CTRL_ARM, case_words[2], case_words[3], case_words[4]);
    ready_mode[DPD] = READY_RANDOM;
    ready_mode[PIM] = READY_RANDOM;

    // The canceller holds ready low over the first solve
    ready_budget[PIM] = 0;
    run_capture(0, ctrl, 1'b0, race_outcome);
    ahb_read(REG_STATUS, status);
    check_value("STATUS.BUSY and PIM_PENDING with the PIM set waiting", status & (STATUS_BUSY | STATUS_PIM_PENDING),
                STATUS_PIM_PENDING);
    select_capture(1);
    pulse_obs_trigger(1);
    #300;
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    check_value("TRIG_BUSY_COUNT after a trigger with the PIM set waiting", 32'(refused), 32'd1);
    ahb_read(REG_STATUS, status);
    check_value("STATUS.BUSY after the refused trigger", status & STATUS_BUSY, 32'h0);
    ready_budget[PIM] = -1;
    wait_sets(PIM, 1, 5000.0);
    compare_set(PIM, 0, 0);

    // A capture with no set enabled leaves both R and the canceller's set as they are
    run_capture_without_sets(case_captures - 1, ctrl);

    // Later captures with random ready on both links
    for (int capture = 1; capture < case_captures; capture++) begin
      run_capture(capture, ctrl, 1'b0, race_outcome);
    end
    check_register("TRIG_BUSY_COUNT", REG_TRIG_BUSY_COUNT, 32'd1);
    check_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_DPD_DONE | IRQ_PIM_DONE | IRQ_SOLVE_DONE);

    // Each link's buffers hold its own last set
    compare_buffer_with_received("DPD_NEWEST after the last capture", REG_DPD_NEWEST, DPD, set_count[DPD] - 1);
    compare_buffer_with_received("DPD_SENT after the last capture", REG_DPD_SENT, DPD, set_count[DPD] - 1);
    compare_buffer_with_received("PIM_NEWEST after the last capture", REG_PIM_NEWEST, PIM, set_count[PIM] - 1);
    compare_buffer_with_received("PIM_SENT after the last capture", REG_PIM_SENT, PIM, set_count[PIM] - 1);
    resend_after_smp_reset();
  endtask

  // A capture with CTRL.DPD_EN and CTRL.PIM_EN clear
  task automatic run_capture_without_sets(input int capture, input logic [31:0] ctrl);
    logic [31:0] status_before;
    logic [31:0] status_after;
    int solves_before;
    int solves_after;
    int refused_before;
    int refused_after;
    int words_before [0:1];
    bit quiet_before [0:1];
    wait_idle(60000.0);
    ahb_read(REG_STATUS, status_before);
    read_field(REG_SOLVE_COUNT, 0, 16, solves_before);
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused_before);
    for (int link = 0; link < 2; link++) begin
      words_before[link] = word_count[link];
      quiet_before[link] = link_quiet[link];
      link_quiet[link] = 1'b1;
    end
    note("capture with both sets disabled");
    ahb_write(REG_CTRL, CTRL_ARM);
    wait_config_copied();
    trigger_capture(capture);
    #300;
    wait_idle(20000.0);

    // Whether such a capture counts as a solve is left open
    read_field(REG_SOLVE_COUNT, 0, 16, solves_after);
    if (solves_after != solves_before && solves_after != solves_before + 1) begin
      fail($sformatf("SOLVE_COUNT went from %0d to %0d over a capture with both sets disabled", solves_before,
                     solves_after));
    end
    solve_base += solves_after - solves_before;
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused_after);
    check_value("TRIG_BUSY_COUNT after a capture with both sets disabled", 32'(refused_after), 32'(refused_before));
    ahb_read(REG_STATUS, status_after);
    check_value("STATUS causes and valid flags after a capture with both sets disabled", status_after & 32'h3770,
                status_before & 32'h3770);
    for (int link = 0; link < 2; link++) begin
      check_value($sformatf("%s words after a capture with both sets disabled", link_name(link)), 32'(word_count[link]),
                  32'(words_before[link]));
      link_quiet[link] = quiet_before[link];
    end
    ahb_write(REG_CTRL, ctrl | CTRL_ARM);
    wait_config_copied();
  endtask

  function automatic bit same_sets(input int link, input int set, input int earlier);
    for (int i = 0; i < set_words; i++) begin
      if (received[link][set][i] !== received[link][earlier][i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A sample reset with both links idle: the actuator link sends its last set again from word 0, and the PIM link a
  // zero set
  task automatic resend_after_smp_reset();
    int sets [0:1];
    int zero_sets;
    repeat (8) @(negedge smp_clk);
    for (int link = 0; link < 2; link++) begin
      sets[link] = set_count[link];
      link_quiet[link] = 1'b1;
      flush_link(link);
    end
    zero_sets = reset_sets[PIM];
    smp_rst_n = 1'b0;
    note("sample reset asserted with both links idle");
    repeat (20) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    note("sample reset released");
    for (int link = 0; link < 2; link++) begin
      link_quiet[link] = 1'b0;
    end
    if (sets[DPD] < 1) begin
      fail("DPD link: no set had been sent before the sample reset");
    end else begin
      wait_sets(DPD, sets[DPD] + 1, 5000.0);
      if (set_count[DPD] >= sets[DPD] + 1 && sets[DPD] < 16) begin
        if (same_sets(DPD, sets[DPD], sets[DPD] - 1)) begin
          $display("  check DPD set %0d after the sample reset: the set sent last, from word 0, ok", sets[DPD] + 1);
        end else begin
          fail("DPD link: the set sent after the sample reset differs from the set sent last");
        end
      end
    end
    #1000;
    check_value("PIM zero sets after the sample reset", 32'(reset_sets[PIM] - zero_sets), 32'd1);
    check_value("PIM sets other than the zero set after the sample reset", 32'(set_count[PIM] - sets[PIM]), 32'd0);
  endtask

  task automatic test_config_race();
    run_case("config_race", CTRL_DPD_EN | CTRL_PIM_EN);
    check_register("TRIG_BUSY_COUNT", REG_TRIG_BUSY_COUNT, 32'h0);
  endtask

  task automatic test_singular();
    string names [0:2];
    names[0] = "cw_tone";
    names[1] = "muted";
    names[2] = "saturate";
    for (int i = 0; i < 3; i++) begin
      if (i > 0) begin
        pulse_core_reset();
      end
      ahb_write(REG_IRQ_STATUS, 32'h3F);
      run_case(names[i], CTRL_DPD_EN | CTRL_PIM_EN);
      check_singular_events(case_words[1]);
    end
  endtask

  // IRQ_STATUS singular bits follow the causes of the last capture
  task automatic check_singular_events(input logic [31:0] ctrl);
    logic [31:0] events;
    bit dpd_singular;
    bit pim_singular;
    dpd_singular = 1'b0;
    pim_singular = 1'b0;
    for (int capture = 0; capture < case_captures; capture++) begin
      dpd_singular |= (expected_status(capture, DPD) & 8'h17) > 8'h10;
      pim_singular |= (expected_status(capture, PIM) & 8'h17) > 8'h10;
    end
    ahb_read(REG_IRQ_STATUS, events);
    if ((ctrl & CTRL_DPD_EN) != 0) begin
      check_value("IRQ_STATUS.DPD_SINGULAR", events & IRQ_DPD_SINGULAR, dpd_singular ? IRQ_DPD_SINGULAR : 32'h0);
    end
    if ((ctrl & CTRL_PIM_EN) != 0) begin
      check_value("IRQ_STATUS.PIM_SINGULAR", events & IRQ_PIM_SINGULAR, pim_singular ? IRQ_PIM_SINGULAR : 32'h0);
    end
  endtask

  task automatic test_overrun();
    int replaced;
    int due;
    load_case("overrun");
    if (case_captures < 3 || (case_words[5] & CASE_FLAG_ACT_READY_LOW) == 0) begin
      fail("overrun: the case must hold the actuator ready low over three captures");
      return;
    end
    link_quiet[PIM] = 1'b1;
    configure(CTRL_ARM | CTRL_DPD_EN, case_words[2], case_words[3], case_words[4]);

    // Take five words of the first set, then hold ready low
    ready_mode[DPD] = READY_HIGH;
    ready_budget[DPD] = 5;
    replaced = 0;
    for (int capture = 0; capture < case_captures; capture++) begin
      wait_idle(60000.0);
      trigger_capture(capture);
      wait_solves(capture + 1, 60000.0);
      if (capture == 0) begin
        wait_words(DPD, 5, 2000.0);
        compare_buffer_with_case("DPD_SENT while the first set is sent", REG_DPD_SENT, DPD, 0);
      end
      compare_buffer_with_case("DPD_NEWEST", REG_DPD_NEWEST, DPD, capture);
      if ((expected_status(capture, DPD) & 8'h20) == 0) begin
        replaced++;
      end
      check_causes(capture, CTRL_DPD_EN);
    end
    check_register("OVERRUN_COUNT", REG_OVERRUN_COUNT, 32'(replaced));
    check_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_OVERRUN | IRQ_DPD_DONE | IRQ_SOLVE_DONE);
    check_value("word count before ready rises", 32'(word_count[DPD]), 32'd5);

    // Release ready at random partway through the first set
    note("actuator ready released");
    ready_mode[DPD] = READY_RANDOM;
    ready_budget[DPD] = -1;
    due = 0;
    for (int capture = 0; capture < case_captures; capture++) begin
      if ((expected_status(capture, DPD) & 8'h20) != 0) begin
        due++;
        wait_sets(DPD, due, 20000.0);
        compare_set(DPD, due - 1, capture);
      end
    end
    #1000;
    check_value("DPD sets received", 32'(set_count[DPD]), 32'(due));
    check_value("DPD words received", 32'(word_count[DPD]), 32'(16 * due));
  endtask

  task automatic test_phase();
    logic [31:0] freq;
    logic [31:0] first_phase;
    logic [31:0] second_phase;
    logic [31:0] data;
    longint first_edge;
    longint spacing;
    freq = 32'h0535_5555;
    spacing = 19685;
    load_case("workload");
    link_quiet[DPD] = 1'b1;
    configure(CTRL_ARM | CTRL_PIM_EN, case_words[2], freq, case_words[4]);
    trigger_capture(0);
    first_edge = trigger_smp_edge;
    wait_sets(PIM, 1, 45000.0);
    wait_solves(1, 10000.0);
    ahb_read(REG_CAPTURE_PHASE, first_phase);
    note($sformatf("CAPTURE_PHASE 0x%08h after the first capture", first_phase));
    compare_buffer_with_received("PIM_NEWEST after the first capture", REG_PIM_NEWEST, PIM, 0);

    // Second trigger exactly spacing smp cycles after the first
    wait_idle(60000.0);
    while (smp_edges + 1 < first_edge + spacing) begin
      @(negedge smp_clk);
    end
    trigger_capture(0);
    check_value("smp cycles between the triggers", 32'(trigger_smp_edge - first_edge), 32'(spacing));
    wait_sets(PIM, 2, 45000.0);
    wait_solves(2, 10000.0);
    ahb_read(REG_CAPTURE_PHASE, second_phase);
    note($sformatf("CAPTURE_PHASE 0x%08h after the second capture", second_phase));
    check_value("CAPTURE_PHASE difference", second_phase - first_phase, 32'(freq * 32'(spacing)));
    check_register("TRIG_BUSY_COUNT", REG_TRIG_BUSY_COUNT, 32'h0);
    compare_buffer_with_received("PIM_SENT after the second capture", REG_PIM_SENT, PIM, 1);

    // After a core reset, a PIM capture at this NCO_FREQ that the canceller never receives, because THRESH 0 makes it
    // singular
    pulse_core_reset();
    ahb_write(REG_THRESH, 32'd0);
    wait_config_copied();
    trigger_capture(0);
    wait_solves(1, 45000.0);
    ahb_read(REG_STATUS, data);
    check_value("STATUS PIM small-diagonal cause with THRESH 0", (data >> 8) & 32'h1, 32'h1);

    // NCO_FREQ 0 clears the PIM R at the next capture, and a sample reset restarts the phase at zero, so that capture
    // must give the case's set of cleared R with the canceller's set at zero
    ahb_write(REG_NCO_FREQ, 32'h0);
    ahb_write(REG_THRESH, case_words[4]);
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    note("sample reset asserted to restart the NCO phase");
    repeat (10) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    wait_config_copied();
    wait_idle(10000.0);
    trigger_capture(0);
    wait_sets(PIM, 3, 45000.0);
    compare_set(PIM, 2, 0);
    wait_solves(2, 5000.0);
    check_causes(0, CTRL_PIM_EN);
    check_value("PIM sets received", 32'(set_count[PIM]), 32'd3);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int waits;
    real asserted;
    real released;
    real cleared;
    int errors_after;
    int accesses;
    load_case("workload");
    link_quiet[PIM] = 1'b1;
    configure(CTRL_ARM | CTRL_DPD_EN, case_words[2], case_words[3], case_words[4]);

    // Fill the actuator link with ready low, then start a second solve
    ready_mode[DPD] = READY_LOW;
    trigger_capture(0);
    wait_solves(1, 60000.0);
    while (act_coef_valid !== 1'b1) begin
      @(negedge smp_clk);
    end
    note("actuator link holds a set with ready low");
    wait_idle(10000.0);
    trigger_capture(0);
    #3000;
    ahb_read(REG_STATUS, data);
    check_value("STATUS.BUSY during the second solve", data & STATUS_BUSY, STATUS_BUSY);

    // Assert the reset with an access in its first fab cycle
    @(negedge fab_clk);
    core_rst_n = 1'b0;
    asserted = $realtime;
    link_hold_exempt[DPD] = 1'b1;
    note("core reset asserted");

    // A word can still be taken up to the third sample edge after the assertion, and a read that starts in the first
    // two fab cycles may start its handshake before it ends with ERROR
    fork
      begin
        repeat (4) @(negedge smp_clk);
        link_quiet[DPD] = 1'b1;
        flush_link(DPD);
      end
      begin
        ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1, data, error, waits);
        check_value("response to the STATUS read in the first cycle of the core reset", 32'(error), 32'h1);
        if (waits > 3) begin
          fail($sformatf("STATUS read in the first cycle of the core reset: ERROR after %0d wait states", waits));
        end
      end
    join

    // Accesses during the reset
    ahb_transfer(1'b0, REG_SOLVE_COUNT, 32'h0, 3'd2, 1'b0, data, error, waits);
    check_error_at_once("SOLVE_COUNT read during the core reset", error, waits);
    ahb_transfer(1'b1, REG_TRIGGER, 32'h1, 3'd2, 1'b0, data, error, waits);
    check_error_at_once("TRIGGER write during the core reset", error, waits);
    ahb_transfer(1'b1, REG_DPD_NEWEST, 32'h0, 3'd2, 1'b0, data, error, waits);
    check_error_at_once("DPD_NEWEST write during the core reset", error, waits);
    check_register("ID during the core reset", REG_ID, ID_VALUE);
    check_register("TRIG_RESET_COUNT", REG_TRIG_RESET_COUNT, 32'h1);
    ready_mode[DPD] = READY_HIGH;
    while ($realtime < asserted + 120.0) begin
      @(negedge fab_clk);
    end

    // Release with an access in the first fab cycle, then read until OKAY
    @(negedge fab_clk);
    core_rst_n = 1'b1;
    released = $realtime;
    note("core reset released");
    accesses = 0;
    errors_after = 0;
    error = 1'b1;
    cleared = 0.0;
    while (error && accesses < 200) begin
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, accesses == 0, data, error, waits);
      if (accesses == 0) begin
        check_error_at_once("STATUS read in the first cycle after the core reset", error, waits);
      end
      if (!error) begin
        cleared = ahb_start_ns;
      end
      accesses++;
    end
    if (error) begin
      fail("core registers still answer ERROR 200 accesses after the core reset");
    end else begin
      note($sformatf("core registers answer OKAY for an access started %0.1f ns after the release", cleared - released));
      if (cleared - released < CLEAR_PASS_CYCLES * core_period) begin
        fail($sformatf("OKAY %0.1f ns after the release, before the %0d-cycle clear pass can have ended", cleared - released,
                       CLEAR_PASS_CYCLES));
      end
    end
    for (int i = 0; i < 4; i++) begin
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b0, data, error, waits);
      if (error) begin
        errors_after++;
      end
    end
    check_value("ERROR responses after the first OKAY", 32'(errors_after), 32'h0);

    // Core state after the reset
    check_register("STATUS after the core reset", REG_STATUS, 32'h0);
    check_register("SOLVE_COUNT after the core reset", REG_SOLVE_COUNT, 32'h0);
    check_register("TRIG_BUSY_COUNT after the core reset", REG_TRIG_BUSY_COUNT, 32'h0);
    check_register("OVERRUN_COUNT after the core reset", REG_OVERRUN_COUNT, 32'h0);
    check_register("DPD_SENT word 0 after the core reset", REG_DPD_SENT, 32'h0);
    check_register("DPD_NEWEST word 0 after the core reset", REG_DPD_NEWEST, 32'h0);
    check_register("TRIG_RESET_COUNT after the core reset", REG_TRIG_RESET_COUNT, 32'h1);
    wait_config_copied();

    // Ready is high and no stale word may come
    #500;
    check_value("DPD words received since the reset", 32'(word_count[DPD]), 32'h0);

    // A fresh capture solves from cleared R
    link_quiet[DPD] = 1'b0;
    link_hold_exempt[DPD] = 1'b0;
    sent_before[DPD] = set_count[DPD];
    trigger_capture(0);
    wait_sets(DPD, 1, 45000.0);
    compare_set(DPD, 0, 0);
    wait_solves(1, 5000.0);
    check_causes(0, CTRL_DPD_EN);

    // A second reset while samples are in the capture FIFO
    wait_idle(10000.0);
    trigger_capture(0);
    repeat (40) @(negedge smp_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    note("core reset asserted during a capture");
    repeat (30) @(negedge core_clk);
    core_rst_n = 1'b1;
    note("core reset released");
    wait_core_ready(5000.0);
    check_register("SOLVE_COUNT after the reset during a capture", REG_SOLVE_COUNT, 32'h0);
    wait_config_copied();
    #500;
    check_value("DPD sets received after the reset during a capture", 32'(set_count[DPD]), 32'd1);

    // The next capture takes fresh samples and cleared R
    trigger_capture(0);
    wait_sets(DPD, 2, 45000.0);
    compare_set(DPD, 1, 0);
    wait_solves(1, 5000.0);
    check_causes(0, CTRL_DPD_EN);

    // A sample reset in mid-capture, and a core reset while the abort is on its way to the core
    wait_idle(10000.0);
    trigger_capture(0);
    repeat (60) @(negedge smp_clk);
    smp_rst_n = 1'b0;
    link_quiet[DPD] = 1'b1;
    note("sample reset asserted during a capture");

    // The core reset also meets a STATUS read in its wait states, which must end at once
    fork
      begin
        ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b0, data, error, waits);
      end
      begin
        repeat (3) @(negedge fab_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        note("core reset asserted during the abort and during a STATUS read");
      end
    join
    if (waits > 8) begin
      fail($sformatf("STATUS read that met the core reset ended after %0d wait states", waits));
    end else begin
      $display("  check STATUS read that met the core reset: %s after %0d wait states, ok", error ? "ERROR" : "OKAY", waits);
    end
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    note("both resets released");
    wait_core_ready(5000.0);
    wait_config_copied();
    check_register("SOLVE_COUNT after the sample and core resets", REG_SOLVE_COUNT, 32'h0);
    #500;
    check_value("DPD sets received after the sample and core resets", 32'(set_count[DPD]), 32'd2);
    link_quiet[DPD] = 1'b0;

    // A reset of three core cycles during the rows, while a CTRL copy is on its way to the core
    wait_idle(10000.0);
    trigger_capture(0);
    #3000;
    ahb_write(REG_CTRL, CTRL_ARM | CTRL_DPD_EN | CTRL_PIM_EN);
    @(negedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    note("short core reset asserted during the rows");
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready(5000.0);
    wait_config_copied();
    check_register("SOLVE_COUNT after the short core reset", REG_SOLVE_COUNT, 32'h0);
    check_register("CTRL after the short core reset", REG_CTRL, CTRL_ARM | CTRL_DPD_EN | CTRL_PIM_EN);

    // scan_mode holds the SRAM writes off, so the capture SRAMs keep the samples of the aborted capture
    link_quiet[PIM] = 1'b0;
    @(negedge smp_clk);
    scan_mode = 1'b1;
    note("scan_mode raised for a capture of zero samples");
    trigger_capture(1);
    repeat (136) @(negedge smp_clk);
    scan_mode = 1'b0;
    note("scan_mode lowered");
    wait_sets(DPD, 3, 45000.0);
    compare_set(DPD, 2, 0);
    wait_sets(PIM, 1, 5000.0);
    compare_set(PIM, 0, 0);
    wait_solves(1, 5000.0);
    check_causes(0, CTRL_DPD_EN | CTRL_PIM_EN);

    // With the SRAM writes held off over a whole capture and solve from cleared R, every R word and u stay zero,
    // so both sets solve to zero. THRESH 31 keeps the sets good, because no diagonal is zero.
    ahb_write(REG_THRESH, 32'd31);
    pulse_core_reset();
    @(negedge smp_clk);
    scan_mode = 1'b1;
    note("scan_mode raised for a whole capture and solve");
    trigger_capture(1);
    wait_sets(DPD, 4, 45000.0);
    wait_sets(PIM, 2, 5000.0);
    wait_solves(1, 5000.0);
    scan_mode = 1'b0;
    note("scan_mode lowered");
    compare_zero_set(DPD, 3);
    compare_zero_set(PIM, 1);
    ahb_read(REG_STATUS, data);
    check_value("STATUS causes after the solve with SRAM writes held off", data & 32'h770, 32'h0);
    check_scan_repeat();
  endtask

  // Samples of the scan-mode repeat: small basis terms, with terms 1 and 3 close to 16 times terms 0 and 2
  // The diagonals stay below 2**13, while the R words of the odd columns pass 2**15. A linear congruential generator
  // gives the values, because $urandom is reseeded in gate-level runs.
  task automatic make_scan_samples(input int slot, input bit zero_basis);
    longint state;
    int value [0:9];
    logic [15:0] basis [0:7];
    logic [15:0] residual [0:1];
    state = 1;
    for (int n = 0; n < 128; n++) begin
      for (int i = 0; i < 10; i++) begin
        state = (state * 1103515245 + 12345) & 64'h7FFF_FFFF;
        value[i] = int'((state >> 16) % 128) - 64;
      end

      // Terms 0 and 2, then 1 and 3, I before Q
      basis[0] = 16'(value[0]);
      basis[1] = 16'(value[1]);
      basis[4] = 16'(value[2]);
      basis[5] = 16'(value[3]);
      basis[2] = 16'(16 * value[0] + (value[4] >>> 2));
      basis[3] = 16'(16 * value[1] + (value[5] >>> 2));
      basis[6] = 16'(16 * value[2] + (value[6] >>> 2));
      basis[7] = 16'(16 * value[3] + (value[7] >>> 2));
      residual[0] = 16'(value[0] - value[3] + (value[8] >>> 3));
      residual[1] = 16'(value[1] + value[2] + (value[9] >>> 3));
      if (zero_basis) begin
        for (int i = 0; i < 8; i++) begin
          basis[i] = '0;
        end
      end
      samples[slot * 128 + n] = {residual[1], residual[0], 64'h0,
                                 basis[7], basis[6], basis[5], basis[4], basis[3], basis[2], basis[1], basis[0]};
    end
  endtask

  // With the SRAM writes held off and zero basis terms, a capture must repeat the set of the capture before.
  // Every boundary cell then sees x = 0, so s = 0 and every entry below the diagonal stays zero. A diagonal below
  // 2**13 comes out of the boundary formula with x = 0 unchanged, so neither R, u nor the diagonals change. A write
  // that got through would scale an R word by c, which is not exactly 1.0 for about 40% of such diagonals.
  task automatic check_scan_repeat();
    logic [31:0] data;
    int sets;
    int changed;
    int wrong;
    note("scan-mode repeat of a capture of zero basis terms");
    link_quiet[DPD] = 1'b1;
    configure(CTRL_ARM | CTRL_PIM_EN, 32'h1_0000, 32'h0, 32'd31);
    pulse_core_reset();
    make_scan_samples(2, 1'b0);
    make_scan_samples(3, 1'b1);
    sets = set_count[PIM];

    // From cleared R, then zero basis terms, which also go into the capture SRAMs
    trigger_capture(2);
    wait_sets(PIM, sets + 1, 45000.0);
    wait_solves(1, 5000.0);
    wait_idle(10000.0);
    trigger_capture(3);
    wait_sets(PIM, sets + 2, 45000.0);
    wait_solves(2, 5000.0);
    wait_idle(10000.0);

    // The capture SRAMs keep the zero basis terms as well
    @(negedge smp_clk);
    scan_mode = 1'b1;
    note("scan_mode raised for the repeat");
    trigger_capture(3);
    wait_sets(PIM, sets + 3, 45000.0);
    wait_solves(3, 5000.0);
    scan_mode = 1'b0;
    note("scan_mode lowered");

    ahb_read(REG_STATUS, data);
    check_value("STATUS PIM cause of the three captures for the repeat", data & 32'h700, 32'h0);

    // The scaling by c must show in the set, or the repeat proves nothing
    changed = 0;
    for (int i = 0; i < set_words; i++) begin
      if (received[PIM][sets + 1][i] !== received[PIM][sets][i]) begin
        changed++;
      end
    end
    if (changed == 0) begin
      fail("PIM set of the capture of zero basis terms equals the set before it");
    end else begin
      $display("  check PIM set of the capture of zero basis terms: %0d words differ from the set before, ok", changed);
    end

    // Compare the repeat word for word
    wrong = 0;
    for (int i = 0; i < set_words; i++) begin
      if (received[PIM][sets + 2][i] !== received[PIM][sets + 1][i]) begin
        wrong++;
        fail($sformatf("PIM word %0d of the capture in scan mode is 0x%09h, the capture before gave 0x%09h", i,
                       received[PIM][sets + 2][i], received[PIM][sets + 1][i]));
      end
    end
    if (wrong == 0) begin
      $display("  check PIM set of the capture in scan mode: the 16 words of the capture before, ok");
    end
  endtask

  task automatic compare_zero_set(input int link, input int set);
    int wrong;
    wrong = 0;
    for (int i = 0; i < set_words; i++) begin
      if (received[link][set][i] !== 36'h0) begin
        wrong++;
        fail($sformatf("%s set %0d word %0d: 0x%09h, expected zero", link_name(link), set + 1, i, received[link][set][i]));
      end
    end
    if (wrong == 0) begin
      $display("  check %s set %0d: 16 words of zero", link_name(link), set + 1);
    end
  endtask

  task automatic test_smp_reset();
    logic [31:0] freq;
    logic [31:0] phase;
    logic [31:0] data;
    longint released_edge;
    longint advanced;
    bit found;
    int refused;
    int refused_after;
    int solves;
    freq = 32'h0001_0001;
    load_case("workload");
    link_quiet[PIM] = 1'b1;
    configure(CTRL_ARM | CTRL_DPD_EN, case_words[2], freq, case_words[4]);

    // Take seven words of the first set, then hold ready low
    ready_mode[DPD] = READY_HIGH;
    ready_budget[DPD] = 7;
    trigger_capture(0);
    wait_solves(1, 60000.0);
    wait_words(DPD, 7, 2000.0);
    repeat (8) @(negedge smp_clk);
    check_value("act_coef_valid with ready low", {31'h0, act_coef_valid}, 32'h1);
    check_value("act_coef_index with ready low", {28'h0, act_coef_index}, 32'd7);

    // Assert the reset while the second capture runs
    wait_idle(10000.0);
    trigger_capture(0);
    repeat (60) @(negedge smp_clk);
    smp_rst_n = 1'b0;
    link_hold_exempt[DPD] = 1'b1;
    note("sample reset asserted during the capture");
    flush_link(DPD);
    repeat (3) @(negedge smp_clk);
    link_quiet[DPD] = 1'b1;
    ready_mode[DPD] = READY_HIGH;
    ready_budget[DPD] = -1;
    pulse_obs_trigger(2);
    repeat (25) @(negedge smp_clk);

    // Release: the link sends its set again from word 0
    smp_rst_n = 1'b1;
    released_edge = smp_edges;
    link_quiet[DPD] = 1'b0;
    flush_link(DPD);
    note("sample reset released");
    @(negedge smp_clk);
    link_hold_exempt[DPD] = 1'b0;
    wait_sets(DPD, 1, 5000.0);
    compare_set(DPD, 0, 0);

    // The aborted capture gives no solve
    wait_idle(20000.0);
    check_register("SOLVE_COUNT after the aborted capture", REG_SOLVE_COUNT, 32'h1);
    wait_config_copied();

    // A capture complete in the core is solved through a second sample reset, which meets a copy of CTRL.ARM
    trigger_capture(0);
    #600;
    ahb_write(REG_CTRL, CTRL_DPD_EN);
    wait_config_copied();
    ahb_write(REG_CTRL, CTRL_ARM | CTRL_DPD_EN);
    @(negedge fab_clk);
    smp_rst_n = 1'b0;
    link_quiet[DPD] = 1'b1;
    note("sample reset asserted after the capture reached the core, with CTRL.ARM on its way");
    repeat (20) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    link_quiet[DPD] = 1'b0;
    note("sample reset released");

    // ARM is copied again after the release, so obs_trigger during the solve is refused and counted
    wait_config_copied();
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    pulse_obs_trigger(1);
    #300;
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused_after);
    check_value("TRIG_BUSY_COUNT after obs_trigger with ARM copied after the sample reset", 32'(refused_after),
                32'(refused + 1));

    // The link sends the set it sent last again, then the new set
    wait_sets(DPD, 2, 2000.0);
    compare_set(DPD, 1, 0);
    wait_sets(DPD, 3, 45000.0);
    wait_solves(2, 5000.0);
    compare_buffer_with_received("DPD_NEWEST after the solve through the reset", REG_DPD_NEWEST, DPD, 2);
    compare_buffer_with_received("DPD_SENT after the solve through the reset", REG_DPD_SENT, DPD, 2);
    ahb_read(REG_STATUS, data);
    check_value("STATUS DPD cause after the solve through the reset", (data >> 4) & 32'h7, 32'h0);

    // The NCO phase restarted at the release and runs at NCO_FREQ since
    ahb_read(REG_CAPTURE_PHASE, phase);
    advanced = trigger_smp_edge - released_edge;
    found = 1'b0;
    for (int lag = 0; lag <= 64; lag++) begin
      if (phase == 32'(freq * 32'(advanced - lag))) begin
        found = 1'b1;
        $display("  check CAPTURE_PHASE 0x%08h: NCO_FREQ times %0d smp cycles since the release, ok", phase, advanced - lag);
      end
    end
    if (!found) begin
      fail($sformatf("CAPTURE_PHASE 0x%08h is not NCO_FREQ 0x%08h times 0 to 64 cycles less than the %0d since the release",
                     phase, freq, advanced));
    end
    check_value("DPD sets received", 32'(set_count[DPD]), 32'd3);

    // A sample reset one cycle after the last sample: the capture is either solved or dropped
    wait_idle(20000.0);
    trigger_capture(0);
    repeat (128) @(negedge smp_clk);
    smp_rst_n = 1'b0;
    link_quiet[DPD] = 1'b1;
    flush_link(DPD);
    note("sample reset asserted one cycle after the last sample of a capture");
    repeat (10) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    link_quiet[DPD] = 1'b0;
    note("sample reset released");
    wait_sets(DPD, 4, 2000.0);
    if (same_sets(DPD, 3, 2)) begin
      $display("  check DPD set 4 after the sample reset: the set sent last, from word 0, ok");
    end else begin
      fail("DPD link: the set sent after the sample reset differs from the set sent last");
    end
    wait_idle(45000.0);
    read_field(REG_SOLVE_COUNT, 0, 16, solves);
    if (solves == 2) begin
      note("the capture cut by the sample reset was dropped");
    end else if (solves == 3) begin
      note("the capture cut by the sample reset was solved");
      wait_sets(DPD, 5, 2000.0);
      compare_buffer_with_received("DPD_NEWEST after the capture cut by the sample reset", REG_DPD_NEWEST, DPD, 4);
    end else begin
      fail($sformatf("SOLVE_COUNT %0d after the capture cut by the sample reset, expected 2 or 3", solves));
    end

    // The next capture is accepted and solved
    trigger_capture(0);
    wait_solves(solves + 1, 45000.0);
    #1000;
    check_value("DPD sets received after the capture that follows", 32'(set_count[DPD]), 32'(solves + 3));
    compare_buffer_with_received("DPD_NEWEST after the capture that follows", REG_DPD_NEWEST, DPD, solves + 2);
  endtask

  task automatic test_fab_reset();
    logic [31:0] data;
    bit error;
    int waits;
    int refused;
    load_case("converge");
    if (case_captures < 2) begin
      fail("fab_reset: the converge case must have two captures");
      return;
    end
    if (case_captures < 3) begin
      fail("fab_reset: the converge case must have three captures");
      return;
    end
    link_quiet[PIM] = 1'b1;
    configure(CTRL_ARM | CTRL_DPD_EN, case_words[2], case_words[3], case_words[4]);
    ahb_write(REG_IRQ_ENABLE, IRQ_DPD_DONE | IRQ_SOLVE_DONE);

    // First capture: irq rises with the solve
    trigger_capture(0);
    wait_sets(DPD, 1, 45000.0);
    compare_set(DPD, 0, 0);
    wait_solves(1, 5000.0);
    repeat (4) @(negedge fab_clk);
    check_value("irq after the first solve", {31'h0, irq}, 32'h1);

    // Second capture, then the fabric reset during its solve
    wait_idle(10000.0);
    trigger_capture(1);
    #2000;
    ahb_read(REG_STATUS, data);
    check_value("STATUS.BUSY during the second solve", data & STATUS_BUSY, STATUS_BUSY);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    note("fabric reset asserted");
    repeat (3) @(negedge fab_clk);
    check_value("irq in the fabric reset", {31'h0, irq}, 32'h0);
    irq_must_be_low = 1'b1;

    // Accesses in the reset are ignored
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 1'b0, data, error, waits);
    check_value("ID read in the fabric reset", data, 32'h0);
    check_value("response to the ID read in the fabric reset", 32'(error), 32'h0);
    ahb_transfer(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b0, data, error, waits);
    check_value("response to the CTRL write in the fabric reset", 32'(error), 32'h0);
    repeat (30) @(negedge fab_clk);

    // Release with an access in the first fab cycle
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    note("fabric reset released");
    ahb_transfer(1'b0, REG_CTRL, 32'h0, 3'd2, 1'b1, data, error, waits);
    check_value("response to the CTRL read in the first cycle after the fabric reset", 32'(error), 32'h0);
    if (data !== 32'h0 && data !== 32'h6) begin
      fail($sformatf("CTRL read in the first cycle after the fabric reset gave 0x%08h, not 0 or 0x6", data));
    end

    // The slave takes its first address phase at the fifth fab edge after the release
    repeat (3) @(negedge fab_clk);
    check_register("ID", REG_ID, ID_VALUE);
    check_register("CTRL", REG_CTRL, 32'h6);
    check_register("BETA", REG_BETA, 32'hF333);
    check_register("NCO_FREQ", REG_NCO_FREQ, 32'h0);
    check_register("THRESH", REG_THRESH, 32'd10);
    check_register("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0);
    check_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h0);
    check_register("TRIG_RESET_COUNT", REG_TRIG_RESET_COUNT, 32'h0);
    wait_config_copied();

    // The solve goes on with the configuration it started with
    wait_sets(DPD, 2, 45000.0);
    compare_set(DPD, 1, 1);
    wait_solves(2, 5000.0);
    check_causes(1, CTRL_DPD_EN);
    #500;
    check_value("PIM words received", 32'(word_count[PIM]), 32'h0);

    // obs_trigger in a fabric reset is refused and counted, because the copies of the reset values follow the reset
    configure(CTRL_ARM | CTRL_DPD_EN, case_words[2], case_words[3], case_words[4]);
    wait_idle(10000.0);
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    note("fabric reset asserted before a trigger");
    repeat (4) @(negedge fab_clk);
    pulse_obs_trigger(1);
    repeat (40) @(negedge smp_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    note("fabric reset released");
    repeat (6) @(negedge fab_clk);
    wait_config_copied();
    check_register("TRIG_BUSY_COUNT after obs_trigger in the fabric reset", REG_TRIG_BUSY_COUNT, 32'(refused + 1));
    check_register("SOLVE_COUNT after obs_trigger in the fabric reset", REG_SOLVE_COUNT, 32'd2);

    // The next capture uses the values written after the release
    configure(CTRL_ARM | CTRL_DPD_EN, case_words[2], case_words[3], case_words[4]);
    wait_idle(10000.0);
    trigger_capture(2);
    wait_sets(DPD, 3, 45000.0);
    compare_set(DPD, 2, 2);
    wait_solves(3, 5000.0);
    check_causes(2, CTRL_DPD_EN);
    check_register("PIM_NEWEST word 0 after the capture that follows the fabric reset", REG_PIM_NEWEST, 32'h0);
    check_value("PIM words received", 32'(word_count[PIM]), 32'h0);
  endtask

  task automatic test_registers_triggers();
    logic [31:0] data;
    bit error;
    int waits;
    int refused;
    logic [35:0] zero_words [0:15];
    logic [11:0] unmapped [0:6];

    // Reset values
    note("register reset values");
    check_register("ID", REG_ID, ID_VALUE);
    check_register("CTRL", REG_CTRL, 32'h6);
    check_register("TRIGGER", REG_TRIGGER, 32'h0);
    check_register("BETA", REG_BETA, 32'hF333);
    check_register("NCO_FREQ", REG_NCO_FREQ, 32'h0);
    check_register("THRESH", REG_THRESH, 32'd10);
    check_register("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0);
    check_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h0);
    check_register("CONFIG_PENDING", REG_CONFIG_PENDING, 32'h0);
    check_register("TRIG_RESET_COUNT", REG_TRIG_RESET_COUNT, 32'h0);
    check_register("STATUS", REG_STATUS, 32'h0);
    check_register("SOLVE_COUNT", REG_SOLVE_COUNT, 32'h0);
    check_register("SOLVE_CYCLES", REG_SOLVE_CYCLES, 32'h0);
    check_register("TRIG_BUSY_COUNT", REG_TRIG_BUSY_COUNT, 32'h0);
    check_register("OVERRUN_COUNT", REG_OVERRUN_COUNT, 32'h0);
    check_register("CAPTURE_PHASE", REG_CAPTURE_PHASE, 32'h0);
    for (int i = 0; i < set_words; i++) begin
      zero_words[i] = 36'h0;
    end
    compare_buffer("PIM_NEWEST at reset", REG_PIM_NEWEST, zero_words);
    compare_buffer("PIM_SENT at reset", REG_PIM_SENT, zero_words);

    // Read-write fields
    note("register access");
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    check_register("CTRL after writing all ones", REG_CTRL, 32'h7);
    ahb_write(REG_BETA, 32'hFFFF_FFFF);
    check_register("BETA after writing all ones", REG_BETA, 32'h1FFFF);
    ahb_write(REG_NCO_FREQ, 32'hFFFF_FFFF);
    ahb_read(REG_CONFIG_PENDING, data);
    check_value("CONFIG_PENDING right after a write", data, 32'h1);
    check_register("NCO_FREQ after writing all ones", REG_NCO_FREQ, 32'hFFFF_FFFF);
    ahb_write(REG_THRESH, 32'hFFFF_FFFF);
    check_register("THRESH after writing all ones", REG_THRESH, 32'h1F);
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register("IRQ_ENABLE after writing all ones", REG_IRQ_ENABLE, 32'h3F);
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    check_register("IRQ_STATUS after writing all ones", REG_IRQ_STATUS, 32'h0);
    check_value("irq with nothing pending", {31'h0, irq}, 32'h0);
    ahb_write(REG_CTRL, 32'h0);
    check_register("CTRL after writing zero", REG_CTRL, 32'h0);
    ahb_write(REG_BETA, 32'h0);
    check_register("BETA after writing zero", REG_BETA, 32'h0);
    ahb_write(REG_NCO_FREQ, 32'h0);
    check_register("NCO_FREQ after writing zero", REG_NCO_FREQ, 32'h0);
    ahb_write(REG_THRESH, 32'h0);
    check_register("THRESH after writing zero", REG_THRESH, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    check_register("IRQ_ENABLE after writing zero", REG_IRQ_ENABLE, 32'h0);
    wait_config_copied();

    // Read-only registers ignore writes
    ahb_write(REG_ID, 32'h0);
    check_register("ID after a write", REG_ID, ID_VALUE);
    ahb_write(REG_CONFIG_PENDING, 32'h1);
    check_register("CONFIG_PENDING after a write", REG_CONFIG_PENDING, 32'h0);
    ahb_write(REG_TRIG_RESET_COUNT, 32'h5);
    check_register("TRIG_RESET_COUNT after a write", REG_TRIG_RESET_COUNT, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    check_register("STATUS after a write", REG_STATUS, 32'h0);
    ahb_write(REG_SOLVE_COUNT, 32'h7);
    check_register("SOLVE_COUNT after a write", REG_SOLVE_COUNT, 32'h0);
    ahb_write(REG_CAPTURE_PHASE, 32'h1234);
    check_register("CAPTURE_PHASE after a write", REG_CAPTURE_PHASE, 32'h0);
    ahb_write(REG_PIM_SENT + 12'h8, 32'h1);
    check_register("PIM_SENT word 1 after a write", REG_PIM_SENT + 12'h8, 32'h0);

    // Unmapped addresses read zero and ignore writes
    unmapped[0] = 12'h028;
    unmapped[1] = 12'h0FC;
    unmapped[2] = 12'h118;
    unmapped[3] = 12'h1FC;
    unmapped[4] = 12'h400;
    unmapped[5] = 12'h800;
    unmapped[6] = 12'hFFC;
    for (int i = 0; i < 7; i++) begin
      ahb_write(unmapped[i], 32'hA5A5_A5A5);
      check_register("unmapped address", unmapped[i], 32'h0);
    end

    // Back-to-back transfers to fabric and core registers
    pipe_write[0] = 1'b1;
    pipe_address[0] = REG_CTRL;
    pipe_wdata[0] = 32'h2;
    pipe_write[1] = 1'b0;
    pipe_address[1] = REG_CTRL;
    pipe_write[2] = 1'b0;
    pipe_address[2] = REG_STATUS;
    pipe_write[3] = 1'b0;
    pipe_address[3] = REG_ID;
    pipe_write[4] = 1'b1;
    pipe_address[4] = REG_THRESH;
    pipe_wdata[4] = 32'h7;
    pipe_write[5] = 1'b0;
    pipe_address[5] = REG_THRESH;
    pipe_write[6] = 1'b0;
    pipe_address[6] = REG_SOLVE_COUNT;
    pipe_write[7] = 1'b0;
    pipe_address[7] = REG_IRQ_ENABLE;
    pipe_write[8] = 1'b1;
    pipe_address[8] = REG_BETA;
    pipe_wdata[8] = 32'h0_8001;
    pipe_write[9] = 1'b0;
    pipe_address[9] = REG_CAPTURE_PHASE;
    pipe_write[10] = 1'b0;
    pipe_address[10] = REG_BETA;
    ahb_pipelined(11);
    for (int i = 0; i < 11; i++) begin
      if (pipe_error[i]) begin
        fail($sformatf("back-to-back transfer %0d to 0x%03h got ERROR", i, pipe_address[i]));
      end
    end
    check_value("CTRL read right after its write, back to back", pipe_rdata[1], 32'h2);
    check_value("STATUS read back to back", pipe_rdata[2], 32'h0);
    check_value("ID read back to back", pipe_rdata[3], ID_VALUE);
    check_value("THRESH read right after its write, back to back", pipe_rdata[5], 32'h7);
    check_value("SOLVE_COUNT read back to back", pipe_rdata[6], 32'h0);
    check_value("IRQ_ENABLE read back to back", pipe_rdata[7], 32'h0);
    check_value("CAPTURE_PHASE read back to back", pipe_rdata[9], 32'h0);
    check_value("BETA read after a core read, back to back", pipe_rdata[10], 32'h0_8001);

    // Idle transfers and transfers to another slave change nothing
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    @(negedge fab_clk);
    ahb_hwdata = 32'h5;
    ahb_htrans = 2'b01;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwdata = 32'h5;
    @(negedge fab_clk);
    ahb_hwdata = 32'h5;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    check_value("HREADYOUT after idle and unselected transfers", {31'h0, ahb_hreadyout}, 32'h1);
    check_value("HRESP after idle and unselected transfers", {31'h0, ahb_hresp}, 32'h0);
    check_register("CTRL after idle, busy and unselected writes", REG_CTRL, 32'h2);

    // Sizes other than 32 bits get ERROR and change nothing
    ahb_write(REG_BETA, 32'h1_2345);
    for (int size = 0; size < 4; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_transfer(1'b1, REG_BETA, 32'h0, 3'(size), 1'b0, data, error, waits);
      check_value($sformatf("response to a BETA write of size %0d", size), 32'(error), 32'h1);
      ahb_transfer(1'b0, REG_CTRL, 32'h0, 3'(size), 1'b0, data, error, waits);
      check_value($sformatf("response to a CTRL read of size %0d", size), 32'(error), 32'h1);
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'(size), 1'b0, data, error, waits);
      check_value($sformatf("response to a STATUS read of size %0d", size), 32'(error), 32'h1);
    end
    check_register("BETA after writes of other sizes", REG_BETA, 32'h1_2345);

    // obs_trigger is ignored while ARM is clear
    note("triggers");
    load_case("workload");
    link_quiet[PIM] = 1'b1;
    configure(CTRL_DPD_EN, case_words[2], case_words[3], case_words[4]);
    select_capture(0);
    pulse_obs_trigger(1);
    #300;
    check_register("STATUS after obs_trigger with ARM clear", REG_STATUS, 32'h0);

    // TRIGGER write starts a capture
    ahb_write(REG_TRIGGER, 32'h1);
    #300;
    ahb_read(REG_STATUS, data);
    check_value("STATUS.BUSY after a TRIGGER write", data & STATUS_BUSY, STATUS_BUSY);

    // Triggers while busy are refused and counted
    pulse_obs_trigger(2);
    ahb_write(REG_CTRL, CTRL_ARM | CTRL_DPD_EN);
    wait_config_copied();
    pulse_obs_trigger(1);
    repeat (4) @(negedge smp_clk);
    pulse_obs_trigger(3);
    repeat (20) @(negedge fab_clk);
    ahb_write(REG_TRIGGER, 32'h1);
    ahb_write(REG_CTRL, CTRL_DPD_EN);
    wait_config_copied();
    #300;
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    check_value("TRIG_BUSY_COUNT after 1 + 3 obs_trigger edges and a TRIGGER write", 32'(refused), 32'd5);

    // Solve and interrupt
    wait_sets(DPD, 1, 45000.0);
    wait_solves(1, 5000.0);
    compare_buffer_with_received("DPD_NEWEST", REG_DPD_NEWEST, DPD, 0);
    compare_buffer_with_received("DPD_SENT", REG_DPD_SENT, DPD, 0);
    ahb_read(REG_SOLVE_CYCLES, data);
    if (int'(data) <= 124 * 136 || int'(data) > SOLVE_CYCLES_LIMIT) begin
      fail($sformatf("SOLVE_CYCLES %0d, expected above %0d and at most %0d", data, 124 * 136, SOLVE_CYCLES_LIMIT));
    end else begin
      $display("  check SOLVE_CYCLES %0d within %0d to %0d, ok", data, 124 * 136 + 1, SOLVE_CYCLES_LIMIT);
    end
    ahb_read(REG_STATUS, data);
    check_value("STATUS.BUSY and PIM cause after a DPD solve", data & (STATUS_BUSY | 32'h700), 32'h0);
    check_register("PIM_NEWEST word 0 after a DPD solve", REG_PIM_NEWEST, 32'h0);
    check_register("IRQ_STATUS after a DPD solve", REG_IRQ_STATUS, IRQ_DPD_DONE | IRQ_SOLVE_DONE);
    check_value("irq with IRQ_ENABLE clear", {31'h0, irq}, 32'h0);
    ahb_write(REG_IRQ_ENABLE, IRQ_PIM_DONE);
    repeat (3) @(negedge fab_clk);
    check_value("irq with only PIM_DONE enabled", {31'h0, irq}, 32'h0);
    ahb_write(REG_IRQ_ENABLE, IRQ_DPD_DONE);
    repeat (3) @(negedge fab_clk);
    check_value("irq with DPD_DONE enabled", {31'h0, irq}, 32'h1);
    ahb_write(REG_IRQ_STATUS, IRQ_SOLVE_DONE);
    check_register("IRQ_STATUS after clearing SOLVE_DONE", REG_IRQ_STATUS, IRQ_DPD_DONE);
    ahb_write(REG_IRQ_STATUS, 32'h0);
    check_register("IRQ_STATUS after writing zero", REG_IRQ_STATUS, IRQ_DPD_DONE);
    check_value("irq while DPD_DONE is set", {31'h0, irq}, 32'h1);
    ahb_write(REG_IRQ_STATUS, IRQ_DPD_DONE);
    check_register("IRQ_STATUS after clearing DPD_DONE", REG_IRQ_STATUS, 32'h0);
    repeat (3) @(negedge fab_clk);
    check_value("irq after the clear", {31'h0, irq}, 32'h0);
    check_register("SOLVE_COUNT", REG_SOLVE_COUNT, 32'h1);
    check_register("TRIG_RESET_COUNT", REG_TRIG_RESET_COUNT, 32'h0);

    // obs_trigger held high starts a capture whenever the solver is idle
    note("obs_trigger held high");
    ahb_write(REG_CTRL, CTRL_ARM | CTRL_DPD_EN);
    wait_config_copied();
    trigger_pulses = 1000000000;
    wait_solves(2, 60000.0);
    #500;
    ahb_read(REG_STATUS, data);
    check_value("STATUS.BUSY soon after the second solve with obs_trigger high", data & STATUS_BUSY, STATUS_BUSY);
    trigger_pulses = 0;
    check_value("DPD sets received with obs_trigger high", 32'(set_count[DPD]), 32'd2);
    wait_idle(60000.0);
    wait_solves(3, 5000.0);
    #1000;
    check_limits();
    check_solve_count_carry();
  endtask

  // BETA and THRESH at their limits, writes collected into the next copy, TRIGGER writes close together and an
  // IRQ_STATUS clear that meets its event
  task automatic check_limits();
    logic [31:0] data;
    int sets;
    int solves;
    int refused;
    int refused_after;
    int irq_cycles;
    note("BETA 0 and THRESH 31");
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_BETA, 32'h0);
    wait_config_copied();

    // The CTRL write lands while the copy of the THRESH write is in progress
    ahb_write(REG_THRESH, 32'd31);
    ahb_write(REG_CTRL, CTRL_ARM | CTRL_DPD_EN);
    wait_config_copied();
    ahb_write(REG_IRQ_ENABLE, IRQ_DPD_DONE);
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    read_field(REG_SOLVE_COUNT, 0, 16, solves);
    sets = set_count[DPD];

    // BETA 0 clears R, and THRESH 31 takes only a zero diagonal as small, so the set is that of cleared R
    trigger_capture(0);
    #300;
    ahb_read(REG_STATUS, data);
    check_value("STATUS.BUSY 300 ns after obs_trigger, with ARM and DPD_EN from the second write", data & STATUS_BUSY,
                STATUS_BUSY);
    if ((data & STATUS_BUSY) == 0) begin
      return;
    end
    clear_every_cycle(IRQ_DPD_DONE, DPD, sets + 1, irq_cycles);
    check_value("fab cycles with irq high while DPD_DONE was cleared in every cycle", 32'(irq_cycles), 32'd1);
    compare_set(DPD, sets, 0);
    wait_solves(solves + 1, 5000.0);
    check_causes(0, CTRL_DPD_EN);
    check_register("IRQ_STATUS after the clears", REG_IRQ_STATUS, IRQ_SOLVE_DONE);
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    // THRESH 0 takes every diagonal below the largest as small
    note("THRESH 0");
    ahb_write(REG_BETA, case_words[2]);
    ahb_write(REG_THRESH, 32'd0);
    wait_config_copied();
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    wait_idle(10000.0);

    // Two TRIGGER writes two fab cycles apart start one capture
    ahb_write(REG_TRIGGER, 32'h1);
    ahb_write(REG_TRIGGER, 32'h1);
    wait_solves(solves + 2, 45000.0);
    ahb_read(REG_STATUS, data);
    check_value("STATUS.BUSY after the capture of two TRIGGER writes", data & STATUS_BUSY, 32'h0);
    check_value("STATUS DPD small-diagonal cause with THRESH 0", (data >> 4) & 32'h1, 32'h1);
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused_after);
    if (refused_after != refused && refused_after != refused + 1) begin
      fail($sformatf("TRIG_BUSY_COUNT went from %0d to %0d over two TRIGGER writes", refused, refused_after));
    end else begin
      $display("  check TRIG_BUSY_COUNT %0d after two TRIGGER writes: the second merged or refused, ok", refused_after);
    end
    check_register("SOLVE_COUNT after two TRIGGER writes", REG_SOLVE_COUNT, 32'(solves + 2));
    ahb_read(REG_IRQ_STATUS, data);
    check_value("IRQ_STATUS.DPD_SINGULAR with THRESH 0", data & IRQ_DPD_SINGULAR, IRQ_DPD_SINGULAR);
    compare_buffer_with_case("DPD_NEWEST after a set singular at THRESH 0", REG_DPD_NEWEST, DPD, 0);
    check_value("DPD sets received after a set singular at THRESH 0", 32'(set_count[DPD]), 32'(sets + 1));
  endtask

  // SOLVE_COUNT across bit 8, from back-to-back captures with both sets disabled
  // Such a capture need not count as a solve, so the count may stay where it is, but it must never go down. Each one
  // takes about 300 ns, so 256 of them cost far less simulation than 256 solves.
  task automatic check_solve_count_carry();
    int first;
    int last;
    int count;
    int reads;
    bit went_down;
    real start;
    note("SOLVE_COUNT over back-to-back captures with both sets disabled");
    for (int link = 0; link < 2; link++) begin
      link_quiet[link] = 1'b1;
    end
    ahb_write(REG_CTRL, CTRL_ARM);
    wait_config_copied();
    wait_idle(10000.0);
    read_field(REG_SOLVE_COUNT, 0, 16, first);
    last = first;
    reads = 0;
    went_down = 1'b0;
    start = $realtime;

    // Hold obs_trigger high and read the count until it has passed 256
    trigger_pulses = 1000000000;
    while (!went_down && last < 260 && $realtime - start < 150000.0) begin
      read_field(REG_SOLVE_COUNT, 0, 16, count);
      reads++;
      if (count < last) begin
        fail($sformatf("SOLVE_COUNT went down from %0d to %0d with no core reset", last, count));
        went_down = 1'b1;
      end else if (count / 64 != last / 64) begin
        note($sformatf("SOLVE_COUNT %0d", count));
      end
      last = count;
    end
    trigger_pulses = 0;
    wait_idle(10000.0);

    // Check the count once more with the solver idle
    read_field(REG_SOLVE_COUNT, 0, 16, count);
    if (count < last) begin
      fail($sformatf("SOLVE_COUNT went down from %0d to %0d after obs_trigger fell", last, count));
    end else if (went_down) begin
      return;
    end else if (count >= 256) begin
      $display("  check SOLVE_COUNT rose from %0d to %0d without going down, over %0d reads, ok", first, count, reads);
    end else begin
      note($sformatf("SOLVE_COUNT went from %0d to %0d, so captures without a set were not counted and bit 8 was not reached",
                     first, count));
    end
  endtask

  // Write bits to IRQ_STATUS in every fab cycle until sets have been received on link and irq is low, and 100 cycles more
  task automatic clear_every_cycle(input logic [31:0] bits, input int link, input int sets, output int irq_cycles);
    int after;
    int cycles;
    bit bad_response;
    ahb_busy = 1'b1;
    irq_cycles = 0;
    after = -1;
    cycles = 0;
    bad_response = 1'b0;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_IRQ_STATUS;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hwdata = bits;
    while (after != 0 && cycles < 12000) begin
      @(negedge fab_clk);
      cycles++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        bad_response = 1'b1;
      end
      if (irq === 1'b1) begin
        irq_cycles++;
      end
      if (set_count[link] >= sets && (after < 0 || irq === 1'b1)) begin
        after = 100;
      end else if (after > 0) begin
        after--;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    @(negedge fab_clk);
    ahb_busy = 1'b0;
    if (after != 0) begin
      fail($sformatf("%s link: set %0d not received in %0d fab cycles", link_name(link), sets, cycles));
    end
    if (bad_response) begin
      fail("IRQ_STATUS writes in every fab cycle: a wait state or ERROR");
    end
    note($sformatf("IRQ_STATUS written in %0d fab cycles in a row", cycles));
  endtask

  // Link ports by number
  function automatic logic link_valid(input int link);
    return (link == DPD) ? act_coef_valid : pim_coef_valid;
  endfunction

  function automatic logic [3:0] link_index(input int link);
    return (link == DPD) ? act_coef_index : pim_coef_index;
  endfunction

  // Wait until a link offers the word of an index
  task automatic wait_offered(input int link, input int index, input real limit_ns, output bit offered);
    real start;
    start = $realtime;
    @(negedge smp_clk);
    while (!(link_valid(link) === 1'b1 && int'(link_index(link)) == index) && $realtime - start < limit_ns) begin
      @(negedge smp_clk);
    end
    offered = link_valid(link) === 1'b1 && int'(link_index(link)) == index;
    if (!offered) begin
      fail($sformatf("%s link: word %0d not offered within %0.0f ns", link_name(link), index, limit_ns));
    end
  endtask

  // Let the receiver take a number of words, then hold ready low again
  task automatic take_words(input int link, input int count, input real limit_ns);
    real start;
    start = $realtime;
    ready_budget[link] = count;
    while (ready_budget[link] != 0 && $realtime - start < limit_ns) begin
      @(negedge smp_clk);
    end
    if (ready_budget[link] != 0) begin
      fail($sformatf("%s link: %0d of %0d words taken after %0.0f ns", link_name(link), count - ready_budget[link], count,
                     limit_ns));
    end
  endtask

  // Trigger once by obs_trigger and once by a TRIGGER write; both must be refused and counted
  task automatic check_refused(input string when);
    int counted_before;
    int counted_after;
    int solves_before;
    int solves_after;
    logic [31:0] status;
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, counted_before);
    read_field(REG_SOLVE_COUNT, 0, 16, solves_before);
    pulse_obs_trigger(1);
    repeat (10) @(negedge fab_clk);
    ahb_write(REG_TRIGGER, 32'h1);
    #300;
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, counted_after);
    check_value($sformatf("triggers counted in TRIG_BUSY_COUNT %s", when), 32'((counted_after - counted_before) & 16'hFFFF),
                32'd2);
    ahb_read(REG_STATUS, status);
    check_value($sformatf("STATUS.BUSY after the triggers %s", when), status & STATUS_BUSY, 32'h0);
    read_field(REG_SOLVE_COUNT, 0, 16, solves_after);
    check_value($sformatf("SOLVE_COUNT after the triggers %s", when), 32'(solves_after), 32'(solves_before));
  endtask

  // Resets of one domain alone, asserted and released away from every clock edge
  task automatic core_reset_alone(input string when);
    @(posedge fab_clk);
    #0.37;
    core_rst_n = 1'b0;
    note($sformatf("core reset asserted %s", when));
    link_hold_exempt[DPD] = 1'b1;
    link_hold_exempt[PIM] = 1'b1;
    repeat (8) @(negedge smp_clk);
    flush_link(DPD);
    flush_link(PIM);
    repeat (12) @(negedge core_clk);
    @(posedge smp_clk);
    #0.61;
    core_rst_n = 1'b1;
    note("core reset released");
    flush_link(DPD);
    flush_link(PIM);
    @(negedge smp_clk);
    link_hold_exempt[DPD] = 1'b0;
    link_hold_exempt[PIM] = 1'b0;
    wait_core_ready(5000.0);
    wait_config_copied();
  endtask

  task automatic smp_reset_alone(input string when, output longint asserted_edge, output longint released_edge);
    @(posedge core_clk);
    #0.29;
    smp_rst_n = 1'b0;
    asserted_edge = smp_edges;
    note($sformatf("sample reset asserted %s", when));
    link_hold_exempt[DPD] = 1'b1;
    link_hold_exempt[PIM] = 1'b1;
    repeat (8) @(negedge smp_clk);
    flush_link(DPD);
    flush_link(PIM);
    repeat (12) @(negedge smp_clk);
    @(posedge fab_clk);
    #0.53;
    smp_rst_n = 1'b1;
    released_edge = smp_edges;
    note("sample reset released");
    flush_link(DPD);
    flush_link(PIM);
    @(negedge smp_clk);
    link_hold_exempt[DPD] = 1'b0;
    link_hold_exempt[PIM] = 1'b0;
    wait_config_copied();
  endtask

  // After a reset: a zero PIM set, and every trigger refused until its word 15 is taken
  task automatic expect_zero_set(input string when, output bit seen);
    logic [31:0] status;
    int sets;
    int zero_sets;
    real start;
    sets = set_count[PIM];
    zero_sets = reset_sets[PIM];
    wait_offered(PIM, 0, 5000.0, seen);
    if (!seen) begin
      return;
    end
    ahb_read(REG_STATUS, status);
    check_value($sformatf("STATUS.BUSY and PIM_PENDING with the zero set waiting %s", when),
                status & (STATUS_BUSY | STATUS_PIM_PENDING), STATUS_PIM_PENDING);
    check_refused($sformatf("with the zero set waiting %s", when));
    take_words(PIM, 15, 2000.0);
    wait_offered(PIM, 15, 2000.0, seen);
    if (!seen) begin
      return;
    end
    check_refused($sformatf("with word 15 of the zero set offered %s", when));
    ready_budget[PIM] = -1;
    start = $realtime;
    while (reset_sets[PIM] == zero_sets && $realtime - start < 2000.0) begin
      @(negedge smp_clk);
    end
    seen = reset_sets[PIM] == zero_sets + 1 && set_count[PIM] == sets;
    if (seen) begin
      $display("  check PIM set %s: 16 words of zero, ok", when);
    end else begin
      fail($sformatf("PIM link: the first set %s is not a zero set", when));
    end
  endtask

  task automatic test_pim_busy();
    logic [31:0] status;
    int race_outcome;
    int refused;
    int refused_after;
    bit offered;
    bit started;
    real taken;
    load_case("converge");
    if (case_captures < 3) begin
      fail("pim_busy: the converge case must have three captures");
      return;
    end
    link_quiet[DPD] = 1'b1;
    configure(CTRL_ARM | CTRL_PIM_EN, case_words[2], case_words[3], case_words[4]);

    // The first set is solved while the canceller holds ready low
    ready_budget[PIM] = 0;
    word_check[PIM] = 1'b1;
    word_check_capture[PIM] = 0;
    trigger_capture(0);
    wait_solves(1, 60000.0);
    wait_offered(PIM, 0, 2000.0, offered);
    ahb_read(REG_STATUS, status);
    check_value("STATUS.BUSY and PIM_PENDING with the set waiting", status & (STATUS_BUSY | STATUS_PIM_PENDING),
                STATUS_PIM_PENDING);
    check_refused("with the set waiting and no word taken");

    // Ready stays low for 20 us
    #20000;
    check_refused("after ready was held low for 20 us");

    // Five words taken
    take_words(PIM, 5, 2000.0);
    wait_offered(PIM, 5, 2000.0, offered);
    check_refused("after word 4 was taken");

    // Every word but the last taken
    take_words(PIM, 10, 2000.0);
    wait_offered(PIM, 15, 2000.0, offered);
    check_refused("with word 15 offered and not taken");

    // Once word 15 is taken, a trigger is accepted and the target uses the whole set
    ready_budget[PIM] = -1;
    wait_sets(PIM, 1, 2000.0);
    compare_set(PIM, 0, 0);
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    word_check_capture[PIM] = 1;
    sent_before[PIM] = set_count[PIM];
    run_capture(1, CTRL_PIM_EN, 1'b0, race_outcome);
    check_register("TRIG_BUSY_COUNT after the accepted trigger", REG_TRIG_BUSY_COUNT, 32'(refused));

    // obs_trigger held high across the end of the third solve, with ready low
    word_check_capture[PIM] = 2;
    ready_budget[PIM] = 0;
    wait_idle(10000.0);
    trigger_capture(2);
    trigger_pulses = 1000000000;
    note("obs_trigger held high");
    wait_solves(3, 60000.0);
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    #25000;
    ahb_read(REG_STATUS, status);
    check_value("STATUS.BUSY and PIM_PENDING 25 us after the solve with obs_trigger high",
                status & (STATUS_BUSY | STATUS_PIM_PENDING), STATUS_PIM_PENDING);
    check_register("SOLVE_COUNT 25 us after the solve with obs_trigger high", REG_SOLVE_COUNT, 32'd3);
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused_after);
    if (refused_after == refused) begin
      fail("TRIG_BUSY_COUNT did not count obs_trigger held high while the set waited");
    end else begin
      $display("  check TRIG_BUSY_COUNT rose by %0d while obs_trigger was high, ok", (refused_after - refused) & 16'hFFFF);
    end

    // Ready rises: the held trigger starts a capture once word 15 is taken
    ready_budget[PIM] = -1;
    wait_sets(PIM, 3, 2000.0);
    compare_set(PIM, 2, 2);
    word_check[PIM] = 1'b0;
    taken = $realtime;
    started = 1'b0;
    while (!started && $realtime - taken < 2000.0) begin
      ahb_read(REG_STATUS, status);
      started = (status & STATUS_BUSY) != 0;
    end
    if (started) begin
      $display("  check STATUS.BUSY %0.0f ns after word 15 was taken with obs_trigger high, ok", $realtime - taken);
    end else begin
      fail("no capture within 2 us after word 15 was taken with obs_trigger high");
    end
    trigger_pulses = 0;

    // That capture starts at no particular sample, so its set is only taken
    wait_solves(4, 60000.0);
    wait_sets(PIM, 4, 5000.0);
  endtask

  task automatic test_core_reset_pim();
    int race_outcome;
    int zero_sets;
    bit seen;
    load_case("converge");
    link_quiet[DPD] = 1'b1;
    configure(CTRL_ARM | CTRL_PIM_EN, case_words[2], case_words[3], case_words[4]);

    // The canceller takes the first set in full
    run_capture(0, CTRL_PIM_EN, 1'b0, race_outcome);
    zero_sets = reset_sets[PIM];

    // Core reset with the canceller holding that set
    ready_budget[PIM] = 0;
    core_reset_alone("with the canceller holding set 1");
    expect_zero_set("after the core reset", seen);
    if (!seen) begin
      return;
    end

    // Core reset after five words of the next set
    word_check[PIM] = 1'b1;
    word_check_capture[PIM] = 0;
    ready_budget[PIM] = 0;
    wait_idle(5000.0);
    trigger_capture(0);
    wait_solves(1, 60000.0);
    take_words(PIM, 5, 2000.0);
    core_reset_alone("after five words of a set");
    ready_budget[PIM] = 0;
    expect_zero_set("after the core reset in mid-set", seen);
    if (!seen) begin
      return;
    end

    // The next target is rebuilt with the zero set, so the set is that of the first capture alone
    sent_before[PIM] = set_count[PIM];
    run_capture(0, CTRL_PIM_EN, 1'b0, race_outcome);
    check_value("zero sets received after the two core resets", 32'(reset_sets[PIM] - zero_sets), 32'd2);
    check_value("PIM words received outside the zero sets", 32'(word_count[PIM]), 32'd37);
  endtask

  task automatic test_smp_reset_pim();
    int race_outcome;
    int zero_sets;
    bit seen;
    longint asserted_edge;
    longint released_edge;
    load_case("converge");
    link_quiet[DPD] = 1'b1;
    configure(CTRL_ARM | CTRL_PIM_EN, case_words[2], case_words[3], case_words[4]);

    // Two captures fill the PIM R and u, and the canceller takes both sets
    run_capture(0, CTRL_PIM_EN, 1'b0, race_outcome);
    run_capture(1, CTRL_PIM_EN, 1'b0, race_outcome);
    zero_sets = reset_sets[PIM];

    // Sample reset with both links idle
    ready_budget[PIM] = 0;
    smp_reset_alone("after two PIM sets", asserted_edge, released_edge);
    expect_zero_set("after the sample reset", seen);
    if (!seen) begin
      return;
    end

    // R, u and the held set are cleared, so the first capture again gives its own set
    sent_before[PIM] = set_count[PIM];
    solve_base = 2;
    run_capture(0, CTRL_PIM_EN, 1'b0, race_outcome);
    check_value("zero sets received after the sample reset", 32'(reset_sets[PIM] - zero_sets), 32'd1);
  endtask

  // CAPTURE_PHASE after a restart at one of the edges from first to last
  task automatic check_phase_since(input string what, input logic [31:0] freq, input longint first, input longint last,
                                   input longint trigger_edge);
    logic [31:0] phase;
    bit found;
    ahb_read(REG_CAPTURE_PHASE, phase);
    found = 1'b0;
    for (longint edge_index = first; edge_index <= last; edge_index++) begin
      if (phase == 32'(freq * 32'(trigger_edge - edge_index))) begin
        found = 1'b1;
        $display("  check CAPTURE_PHASE 0x%08h %s: NCO_FREQ times %0d cycles, ok", phase, what, trigger_edge - edge_index);
        break;
      end
    end
    if (!found) begin
      fail($sformatf("CAPTURE_PHASE 0x%08h %s is not NCO_FREQ 0x%08h times %0d to %0d cycles", phase, what, freq,
                     trigger_edge - last, trigger_edge - first));
    end
  endtask

  task automatic test_reset_copy();
    logic [31:0] freq;
    logic [31:0] data;
    logic [31:0] first_phase;
    logic [31:0] second_phase;
    bit error;
    int waits;
    int refused;
    int counted;
    int solves;
    longint asserted_edge;
    longint released_edge;
    freq = 32'h0123_4567;
    load_case("workload");
    link_quiet[PIM] = 1'b1;

    // Core reset: BETA 0 and PIM_EN clear must hold through it
    configure(CTRL_ARM | CTRL_DPD_EN, 32'h0, freq, 32'd31);
    fork
      core_reset_alone("with BETA 0, THRESH 31 and the PIM set disabled");
      begin
        repeat (4) @(negedge fab_clk);
        ahb_read(REG_CONFIG_PENDING, data);
        check_value("CONFIG_PENDING during the core reset", data, 32'h1);
      end
    join
    check_register("CONFIG_PENDING after the core reset", REG_CONFIG_PENDING, 32'h0);
    wait_idle(5000.0);
    trigger_capture(0);
    wait_sets(DPD, 1, 45000.0);
    compare_set(DPD, 0, 0);
    wait_solves(1, 5000.0);
    trigger_capture(0);
    wait_sets(DPD, 2, 45000.0);
    compare_set(DPD, 1, 0);
    wait_solves(2, 5000.0);

    // Core reset: THRESH 0, with obs_trigger high for 40 core cycles of the clear pass
    ahb_write(REG_THRESH, 32'd0);
    wait_config_copied();
    @(posedge fab_clk);
    #0.37;
    core_rst_n = 1'b0;
    note("core reset asserted with THRESH 0");
    repeat (20) @(negedge core_clk);
    @(posedge smp_clk);
    #0.61;
    core_rst_n = 1'b1;
    trigger_pulses = 1000000000;
    note("core reset released, obs_trigger held high for 40 core cycles of the clear pass");
    repeat (40) @(negedge core_clk);
    trigger_pulses = 0;
    wait_core_ready(5000.0);
    wait_config_copied();
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    if (refused == 0) begin
      fail("obs_trigger high in the clear pass was not counted in TRIG_BUSY_COUNT");
    end else begin
      $display("  check TRIG_BUSY_COUNT %0d after obs_trigger high in the clear pass, ok", refused);
    end
    check_register("SOLVE_COUNT after obs_trigger high in the clear pass", REG_SOLVE_COUNT, 32'h0);
    ahb_read(REG_STATUS, data);
    check_value("STATUS.BUSY after obs_trigger high in the clear pass", data & STATUS_BUSY, 32'h0);
    wait_idle(5000.0);
    trigger_capture(0);
    wait_solves(1, 45000.0);
    ahb_read(REG_STATUS, data);
    check_value("STATUS DPD cause with THRESH 0 after the core reset", (data >> 4) & 32'h7, 32'h1);
    #500;
    check_value("DPD sets received after the capture with THRESH 0", 32'(set_count[DPD]), 32'd2);

    // Sample reset: a TRIGGER write in the reset reaches the sample clock before the copy is done
    ahb_write(REG_CTRL, CTRL_ARM);
    ahb_write(REG_THRESH, 32'd31);
    wait_config_copied();
    wait_idle(5000.0);
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    read_field(REG_SOLVE_COUNT, 0, 16, solves);
    fork
      smp_reset_alone("with NCO_FREQ 0x01234567", asserted_edge, released_edge);
      begin
        repeat (4) @(negedge fab_clk);
        ahb_read(REG_CONFIG_PENDING, data);
        check_value("CONFIG_PENDING during the sample reset", data, 32'h1);
        ahb_write(REG_TRIGGER, 32'h1);
      end
    join
    #2000;

    // The write may reach the sample clock while the capture FIFO is still in reset, which counts nothing
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, counted);
    if (counted != refused && counted != refused + 1) begin
      fail($sformatf("TRIG_BUSY_COUNT went from %0d to %0d over a TRIGGER write in the sample reset", refused, counted));
    end else begin
      $display("  check TRIG_BUSY_COUNT %0d after a TRIGGER write in the sample reset: refused, %0d counted, ok", counted,
               counted - refused);
    end
    ahb_read(REG_STATUS, data);
    check_value("STATUS.BUSY after a TRIGGER write in the sample reset", data & STATUS_BUSY, 32'h0);
    check_register("SOLVE_COUNT after a TRIGGER write in the sample reset", REG_SOLVE_COUNT, 32'(solves));

    // The next capture, by obs_trigger, runs at the programmed NCO_FREQ from about the release
    wait_idle(5000.0);
    repeat (200) @(negedge smp_clk);
    trigger_capture(0);
    wait_idle(5000.0);
    check_phase_since("after the sample reset", freq, released_edge, released_edge + 64, trigger_smp_edge);

    // Fabric reset with NCO_FREQ 0, so that no NCO restart refuses the trigger as well
    ahb_write(REG_CTRL, CTRL_ARM | CTRL_DPD_EN);
    ahb_write(REG_BETA, 32'h0);
    ahb_write(REG_NCO_FREQ, 32'h0);
    ahb_write(REG_THRESH, 32'd0);
    wait_config_copied();
    wait_idle(5000.0);
    read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
    read_field(REG_SOLVE_COUNT, 0, 16, solves);
    fab_reset_alone("with NCO_FREQ 0");

    // A TRIGGER write while the copies are on their way, which CONFIG_PENDING must still show after the write
    repeat (6) @(negedge fab_clk);
    ahb_transfer(1'b1, REG_TRIGGER, 32'h1, 3'd2, 1'b1, data, error, waits);
    check_value("response to the TRIGGER write after the fabric reset", 32'(error), 32'h0);
    ahb_read(REG_CONFIG_PENDING, data);
    check_value("CONFIG_PENDING right after the TRIGGER write that follows the fabric reset", data, 32'h1);
    wait_config_copied();
    #2000;
    check_register("TRIG_BUSY_COUNT after the TRIGGER write with the copies on their way", REG_TRIG_BUSY_COUNT,
                   32'(refused + 1));
    check_register("SOLVE_COUNT after the TRIGGER write with the copies on their way", REG_SOLVE_COUNT, 32'(solves));

    // Fabric reset with every configuration register away from its reset value
    ahb_write(REG_CTRL, CTRL_ARM | CTRL_DPD_EN);
    ahb_write(REG_BETA, 32'h0);
    ahb_write(REG_NCO_FREQ, freq);
    ahb_write(REG_THRESH, 32'd0);
    wait_config_copied();
    wait_idle(5000.0);
    link_quiet[PIM] = 1'b0;
    fab_reset_alone("with every configuration register away from its reset value");
    repeat (6) @(negedge fab_clk);
    wait_config_copied();

    // Two captures with the reset values: both sets, THRESH 10 and NCO_FREQ 0
    for (int capture = 0; capture < 2; capture++) begin
      wait_idle(60000.0);
      ahb_write(REG_TRIGGER, 32'h1);
      wait_solves(solves + capture + 1, 60000.0);
      wait_sets(DPD, 3 + capture, 5000.0);
      wait_sets(PIM, 1 + capture, 5000.0);
      ahb_read(REG_STATUS, data);
      check_value($sformatf("STATUS causes after capture %0d with the reset values", capture + 1), data & 32'h770, 32'h0);
      if (capture == 0) begin
        ahb_read(REG_CAPTURE_PHASE, first_phase);
      end else begin
        ahb_read(REG_CAPTURE_PHASE, second_phase);
      end
    end
    check_value("CAPTURE_PHASE change between the captures at NCO_FREQ 0", second_phase - first_phase, 32'h0);
  endtask

  task automatic fab_reset_alone(input string when);
    @(posedge core_clk);
    #0.41;
    fab_rst_n = 1'b0;
    note($sformatf("fabric reset asserted %s", when));
    repeat (20) @(negedge fab_clk);
    @(posedge smp_clk);
    #0.77;
    fab_rst_n = 1'b1;
    note("fabric reset released");
  endtask

  // The actuator link stopped by a sample reset just before a transfer edge
  task automatic cut_link(input int cut, input real limit_ns);
    real start;
    start = $realtime;

    // Find the falling edge at which the receiver takes the word, after every receiver process of that edge
    @(negedge smp_clk);
    #0.01;
    while (!(took_word[DPD] && int'(took_index[DPD]) == cut) && $realtime - start < limit_ns) begin
      @(negedge smp_clk);
      #0.01;
    end
    if (!(took_word[DPD] && int'(took_index[DPD]) == cut)) begin
      fail($sformatf("DPD link: word %0d not taken within %0.0f ns", cut, limit_ns));
      return;
    end
    #(SMP_PERIOD / 2.0 - 0.03);
    smp_rst_n = 1'b0;
    note($sformatf("sample reset asserted 20 ps before the edge that transfers DPD word %0d", cut));
    link_hold_exempt[DPD] = 1'b1;
    link_hold_exempt[PIM] = 1'b1;

    // Words may still pass in the cycles before the reset takes hold, and each must be whole
    repeat (6) @(negedge smp_clk);
    link_quiet[DPD] = 1'b1;
    flush_link(DPD);
    flush_link(PIM);
    repeat (14) @(negedge smp_clk);
    @(posedge core_clk);
    #0.23;
    smp_rst_n = 1'b1;
    note("sample reset released");
    flush_link(DPD);
    flush_link(PIM);
    link_quiet[DPD] = 1'b0;
    @(negedge smp_clk);
    link_hold_exempt[DPD] = 1'b0;
    link_hold_exempt[PIM] = 1'b0;
  endtask

  task automatic link_cuts();
    int cuts [0:2];
    cuts[0] = 2;
    cuts[1] = 9;
    cuts[2] = 15;
    load_case("workload");
    link_quiet[PIM] = 1'b1;
    configure(CTRL_ARM | CTRL_DPD_EN, case_words[2], case_words[3], case_words[4]);
    word_check[DPD] = 1'b1;
    word_check_capture[DPD] = 0;
    trigger_capture(0);
    for (int i = 0; i < 3; i++) begin
      cut_link(cuts[i], 45000.0);
    end
    wait_sets(DPD, 1, 5000.0);
    compare_set(DPD, 0, 0);
  endtask

  task automatic test_reset_link();
    longint asserted_edge;
    longint released_edge;
    bit offered;
    int sets;
    int zero_sets;
    link_cuts();

    // Both links offer word 0 with ready low, the actuator link its set again and the PIM link a set of zeros
    ready_budget[DPD] = 0;
    ready_budget[PIM] = 0;
    smp_reset_alone("to restart both links", asserted_edge, released_edge);
    wait_offered(DPD, 0, 5000.0, offered);
    wait_offered(PIM, 0, 5000.0, offered);

    // With scan_mode high the reset synchronizers pass the port straight through, so the reset acts at the next edge
    scan_mode = 1'b1;
    note("scan_mode raised");
    repeat (4) @(negedge smp_clk);
    @(posedge smp_clk);
    #0.3;
    smp_rst_n = 1'b0;
    note("sample reset asserted in scan mode");
    link_hold_exempt[DPD] = 1'b1;
    link_hold_exempt[PIM] = 1'b1;
    @(negedge smp_clk);
    @(negedge smp_clk);
    check_value("act_coef_valid one edge after a sample reset in scan mode", {31'h0, act_coef_valid}, 32'h0);
    check_value("pim_coef_valid one edge after a sample reset in scan mode", {31'h0, pim_coef_valid}, 32'h0);
    flush_link(DPD);
    flush_link(PIM);
    repeat (10) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    note("sample reset released in scan mode");
    repeat (10) @(negedge smp_clk);
    scan_mode = 1'b0;
    note("scan_mode lowered");
    flush_link(DPD);
    flush_link(PIM);
    @(negedge smp_clk);
    link_hold_exempt[DPD] = 1'b0;
    link_hold_exempt[PIM] = 1'b0;

    // Both links start again from word 0
    sets = set_count[DPD];
    zero_sets = reset_sets[PIM];
    ready_budget[DPD] = -1;
    ready_budget[PIM] = -1;
    wait_sets(DPD, sets + 1, 5000.0);
    compare_set(DPD, sets, 0);
    #1000;
    check_value("PIM zero sets after the sample reset in scan mode", 32'(reset_sets[PIM] - zero_sets), 32'd1);
  endtask

  // Every synchronized reset must change only at an edge of its own clock
  task automatic test_reset_sync_edge();
    if (!reset_watch_present || reset_watch_nets == 0) begin
      fail("reset_sync_edge needs the reset edge watch: build the bench with top reset_edge_tb");
      return;
    end
    for (int i = 0; i < reset_watch_nets; i++) begin
      reset_watch_changes[i] = 0;
      reset_watch_late[i] = 0;
    end
    reset_watch_armed = 1'b1;
    link_cuts();

    // Core and fabric resets at times unrelated to any clock
    wait_idle(10000.0);
    @(posedge smp_clk);
    #0.83;
    core_rst_n = 1'b0;
    note("core reset asserted");
    #23.7;
    core_rst_n = 1'b1;
    note("core reset released");
    wait_core_ready(5000.0);
    wait_config_copied();
    @(posedge core_clk);
    #0.19;
    fab_rst_n = 1'b0;
    note("fabric reset asserted");
    #31.3;
    fab_rst_n = 1'b1;
    note("fabric reset released");
    repeat (6) @(negedge fab_clk);
    wait_config_copied();

    // A sample reset with nothing on the links
    #0.47;
    smp_rst_n = 1'b0;
    note("sample reset asserted");
    #41.9;
    smp_rst_n = 1'b1;
    note("sample reset released");
    wait_config_copied();
    wait_idle(5000.0);
    reset_watch_armed = 1'b0;

    // Every watched net must have been seen to assert and release
    for (int i = 0; i < reset_watch_nets; i++) begin
      if (reset_watch_changes[i] < 2) begin
        fail($sformatf("reset %s changed %0d times, expected at least 2", reset_watch_names[i], reset_watch_changes[i]));
      end else if (reset_watch_late[i] == 0) begin
        $display("  check reset %s: %0d changes, each at an edge of its clock, ok", reset_watch_names[i],
                 reset_watch_changes[i]);
      end else begin
        $display("  reset %s: %0d changes, %0d away from an edge of its clock", reset_watch_names[i], reset_watch_changes[i],
                 reset_watch_late[i]);
      end
    end
  endtask

  // A sample reset after the forgetting pass of a one-set capture and before its last sample
  // The pass of one set is shorter than the capture, so the sequencer waits for the capture's end when the abort
  // arrives, and rows must not have started.
  task automatic test_smp_reset_rows();
    int solves;
    load_case("workload");
    link_quiet[PIM] = 1'b1;
    configure(CTRL_ARM | CTRL_DPD_EN, case_words[2], 32'h0, case_words[4]);
    trigger_capture(0);
    repeat (104) @(negedge smp_clk);
    smp_rst_n = 1'b0;
    note("sample reset asserted at sample 105 of the capture");
    repeat (10) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    note("sample reset released");

    // The aborted capture gives no solve, and the next one starts from the R that it found
    wait_config_copied();
    wait_idle(20000.0);
    read_field(REG_SOLVE_COUNT, 0, 16, solves);
    check_value("SOLVE_COUNT after the capture aborted in its last samples", 32'(solves), 32'h0);
    check_register("STATUS after the aborted capture", REG_STATUS, 32'h0);
    trigger_capture(0);
    wait_sets(DPD, 1, 60000.0);
    compare_set(DPD, 0, 0);
    check_value("DPD sets received", 32'(set_count[DPD]), 32'd1);
  endtask

  // PIM words at a non-zero NCO phase
  task automatic test_nco_phase();
    run_case("nco_phase", CTRL_PIM_EN);
    check_value("PIM sets received", 32'(set_count[PIM]), 32'(case_captures));
    check_register("TRIG_BUSY_COUNT", REG_TRIG_BUSY_COUNT, 32'h0);
  endtask

  // BETA at its largest value, saturated rotated R words and saturated back-substitution products
  task automatic test_limits();
    logic [31:0] data;
    int sets_before;
    run_case("beta_limit", CTRL_DPD_EN | CTRL_PIM_EN);
    check_register("BETA", REG_BETA, 32'h1FFFF);

    // Products that saturate make the second set singular, so only the first is sent
    pulse_core_reset();
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    solve_base = 0;
    sets_before = set_count[PIM];
    run_case("product_limit", CTRL_PIM_EN);
    ahb_read(REG_IRQ_STATUS, data);
    check_value("IRQ_STATUS.PIM_SINGULAR after the saturated products", data & IRQ_PIM_SINGULAR, IRQ_PIM_SINGULAR);
    check_value("PIM sets received in case product_limit", 32'(set_count[PIM] - sets_before), 32'd1);
  endtask

  // Marks of pim_nco_sync at or after an edge
  function automatic int marks_since(input longint first);
    int count;
    count = 0;
    foreach (nco_sync_edges[i]) begin
      if (nco_sync_edges[i] >= first) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint last_mark();
    return (nco_sync_edges.size() > 0) ? nco_sync_edges[nco_sync_edges.size() - 1] : -1;
  endfunction

  // A capture of no set at a chosen edge; returns the edge of sample 0
  task automatic capture_at(input longint edge_index, output longint sample_edge);
    while (smp_edges + 2 < edge_index) begin
      @(negedge smp_clk);
    end
    trigger_capture(0);
    sample_edge = trigger_smp_edge;
    wait_idle(10000.0);
  endtask

  task automatic test_nco_sync();
    logic [31:0] first_freq;
    logic [31:0] second_freq;
    logic [31:0] phase;
    longint written;
    longint first_mark;
    longint second_mark;
    longint sample_edge;
    longint asserted_edge;
    longint released_edge;
    longint run_end;
    int held;
    int marks;
    int solves;
    first_freq = 32'h0123_4567;
    second_freq = 32'h0765_4321;
    load_case("workload");
    link_quiet[DPD] = 1'b1;
    link_quiet[PIM] = 1'b1;
    configure(CTRL_ARM, case_words[2], 32'h0, case_words[4]);
    nco_sync_edges.delete();

    // A new word between captures
    written = smp_edges;
    ahb_write(REG_NCO_FREQ, first_freq);
    wait_config_copied();
    repeat (20) @(negedge smp_clk);
    marks = marks_since(written);
    check_value("pim_nco_sync marks after an NCO_FREQ write between captures", 32'(marks), 32'd1);
    if (marks != 1) begin
      return;
    end
    first_mark = last_mark();
    capture_at(first_mark + 1000, sample_edge);
    ahb_read(REG_CAPTURE_PHASE, phase);
    check_value("CAPTURE_PHASE 1000 cycles after the mark", phase, 32'(first_freq * 32'(sample_edge - first_mark)));

    // A word written during a capture is applied after its last sample
    capture_at(first_mark + 3000, sample_edge);
    ahb_read(REG_CAPTURE_PHASE, phase);
    check_value("CAPTURE_PHASE of the capture before the second word", phase,
                32'(first_freq * 32'(sample_edge - first_mark)));
    wait_idle(10000.0);
    written = smp_edges;
    trigger_capture(0);
    sample_edge = trigger_smp_edge;
    repeat (30) @(negedge smp_clk);
    ahb_write(REG_NCO_FREQ, second_freq);
    wait_config_copied();
    wait_idle(10000.0);
    marks = marks_since(written);
    check_value("pim_nco_sync marks after an NCO_FREQ write during a capture", 32'(marks), 32'd1);
    if (marks != 1) begin
      return;
    end
    second_mark = last_mark();
    if (second_mark < sample_edge + 128) begin
      fail($sformatf("pim_nco_sync marks sample %0d of the capture in progress", second_mark - sample_edge));
    end else begin
      $display("  check pim_nco_sync %0d cycles after sample 0 of the capture, after its last sample, ok",
               second_mark - sample_edge);
    end
    ahb_read(REG_CAPTURE_PHASE, phase);
    check_value("CAPTURE_PHASE of the capture that met the write", phase, 32'(first_freq * 32'(sample_edge - first_mark)));
    capture_at(second_mark + 777, sample_edge);
    ahb_read(REG_CAPTURE_PHASE, phase);
    check_value("CAPTURE_PHASE 777 cycles after the second mark", phase, 32'(second_freq * 32'(sample_edge - second_mark)));

    // The sample reset marks every sample while it is asserted and the first sample after it
    smp_reset_alone("at the second NCO_FREQ", asserted_edge, released_edge);
    repeat (20) @(negedge smp_clk);
    held = 0;
    foreach (nco_sync_edges[i]) begin
      if (nco_sync_edges[i] >= asserted_edge + 4 && nco_sync_edges[i] <= released_edge) begin
        held++;
      end
    end
    check_value("pim_nco_sync marks from the fourth edge after the assertion to the release", 32'(held),
                32'(released_edge - asserted_edge - 3));
    run_end = released_edge;
    foreach (nco_sync_edges[i]) begin
      if (nco_sync_edges[i] == run_end + 1) begin
        run_end++;
      end
    end
    if (run_end > released_edge + 8) begin
      fail($sformatf("pim_nco_sync still high %0d cycles after the release of the sample reset", run_end - released_edge));
    end else begin
      $display("  check pim_nco_sync high up to %0d cycles after the release of the sample reset, ok",
               run_end - released_edge);
    end
    capture_at(last_mark() + 500, sample_edge);
    ahb_read(REG_CAPTURE_PHASE, phase);
    check_value("CAPTURE_PHASE 500 cycles after the last mark", phase, 32'(second_freq * 32'(sample_edge - last_mark())));

    // Outside the sample reset every mark is one cycle long, and no mark falls in a capture
    for (int i = 1; i < nco_sync_edges.size(); i++) begin
      if (nco_sync_edges[i] == nco_sync_edges[i - 1] + 1 && !(nco_sync_edges[i] > asserted_edge && nco_sync_edges[i] <= run_end))
      begin
        fail($sformatf("pim_nco_sync high for two cycles at sample edge %0d", nco_sync_edges[i]));
      end
    end
    foreach (nco_sync_edges[i]) begin
      foreach (capture_edges[j]) begin
        if (nco_sync_edges[i] >= capture_edges[j] && nco_sync_edges[i] < capture_edges[j] + 128) begin
          fail($sformatf("pim_nco_sync marks sample %0d of the capture from edge %0d", nco_sync_edges[i] - capture_edges[j],
                         capture_edges[j]));
        end
      end
    end
    $display("  check %0d pim_nco_sync marks against %0d captures", nco_sync_edges.size(), capture_edges.size());
    written = smp_edges;
    repeat (2000) @(negedge smp_clk);
    check_value("pim_nco_sync marks in 2000 cycles without a write", 32'(marks_since(written)), 32'd0);

    // A PIM capture at the second word, singular at THRESH 0 so that the canceller's set stays zero
    ahb_write(REG_CTRL, CTRL_ARM | CTRL_PIM_EN);
    ahb_write(REG_THRESH, 32'd0);
    wait_config_copied();
    link_quiet[PIM] = 1'b0;
    wait_idle(10000.0);
    read_field(REG_SOLVE_COUNT, 0, 16, solves);
    trigger_capture(0);
    wait_solves(solves + 1, 45000.0);
    ahb_read(REG_STATUS, phase);
    check_value("STATUS PIM small-diagonal cause with THRESH 0", (phase >> 8) & 32'h1, 32'h1);

    // NCO_FREQ 0 alone restarts the phase at zero for good and clears the PIM R, so the next capture gives the case's
    // set of cleared R
    ahb_write(REG_NCO_FREQ, 32'h0);
    ahb_write(REG_THRESH, case_words[4]);
    wait_config_copied();
    wait_idle(10000.0);
    trigger_capture(0);
    wait_sets(PIM, 1, 45000.0);
    compare_set(PIM, 0, 0);
  endtask

  // Register interface across a core reset

  // Poll a register until it reads want, with no wait between reads
  task automatic poll_register(input string name, input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] want, input real limit_ns);
    logic [31:0] data;
    bit error;
    int waits;
    real start;
    start = $realtime;
    data = ~want;
    error = 1'b1;
    while ((error || (data & mask) != want) && $realtime - start < limit_ns) begin
      ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data, error, waits);
    end
    if (error || (data & mask) != want) begin
      fail($sformatf("%s is 0x%08h after %0.0f ns, expected 0x%08h", name, data & mask, limit_ns, want));
    end
  endtask

  // Wait for the clear pass, the copy and the zero set, as wait_idle does, but without its 500 ns steps
  // Wait three fab edges first, because a read can still complete OKAY before the core is blocked.
  task automatic wait_ready_after_reset();
    repeat (3) @(posedge fab_clk);
    wait_core_ready(5000.0);
    wait_config_copied();
    poll_register("STATUS.BUSY and PIM_PENDING after the core reset", REG_STATUS, STATUS_BUSY | STATUS_PIM_PENDING,
                  32'h0, 5000.0);
    repeat (16) @(negedge smp_clk);
  endtask

  // A core read with the core reset asserted at a time after its address phase edge
  task automatic read_meeting_core_reset(input logic [11:0] address, input real offset_ns, input int core_edges,
                                         output logic [31:0] data, output bit error, output int waits);
    fork
      ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data, error, waits);
      begin
        wait (ahb_hsel === 1'b1);
        @(posedge fab_clk);
        #(offset_ns);
        core_rst_n = 1'b0;
        repeat (core_edges) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
      end
    join
  endtask

  // OKAY with its own value after 5 wait states, or ERROR
  // An ERROR starts at the third fab edge after the assertion at the latest, and ends at the fourth.
  task automatic judge_read_met_by_reset(input string what, input real offset_ns, input logic [31:0] want,
                                         input logic [31:0] data, input bit error, input int waits);
    if (error) begin
      if (waits > int'($floor(offset_ns / FAB_PERIOD)) + 4) begin
        fail($sformatf("%s met by a core reset %0.2f ns after its address phase: ERROR after %0d wait states", what,
                       offset_ns, waits));
      end
    end else if (data !== want || waits != 5) begin
      fail($sformatf("%s met by a core reset %0.2f ns after its address phase: OKAY with 0x%08h after %0d wait states, expected 0x%08h after 5",
                     what, offset_ns, data, waits, want));
    end
  endtask

  task automatic test_core_reset_irq();
    logic [31:0] ctrl;
    logic [31:0] events;
    logic [31:0] data;
    logic [31:0] status_ready;
    real offset;
    real edge_time;
    real first_core_edge;
    int failed;
    int errors_before;
    load_case("workload");
    ctrl = case_words[1];
    configure(ctrl | CTRL_ARM, case_words[2], case_words[3], case_words[4]);
    ahb_write(REG_IRQ_ENABLE, 32'h3F);
    failed = 0;

    for (int point = 0; point < 17; point++) begin
      offset = 0.05 * (point + 1);

      // One solve since the last core reset, with both sets first and then with none
      if (point == 0) begin
        events = IRQ_DPD_DONE | IRQ_PIM_DONE | IRQ_SOLVE_DONE;
        trigger_capture(0);
        wait_sets(DPD, 1, 45000.0);
        wait_sets(PIM, 1, 5000.0);
        compare_set(DPD, 0, 0);
        compare_set(PIM, 0, 0);
      end else begin
        events = IRQ_SOLVE_DONE;
        if (point == 1) begin
          link_quiet[DPD] = 1'b1;
          link_quiet[PIM] = 1'b1;
          ahb_write(REG_CTRL, CTRL_ARM);
          wait_config_copied();
        end
        trigger_capture(0);
      end
      poll_register("SOLVE_COUNT", REG_SOLVE_COUNT, 32'hFFFF, 32'h1, 5000.0);
      poll_register("IRQ_STATUS after the solve", REG_IRQ_STATUS, 32'h3F, events, 1000.0);
      @(negedge fab_clk);
      check_value("irq after the solve", {31'h0, irq}, 32'h1);

      // Clear every bit, then irq must stay low
      ahb_write(REG_IRQ_STATUS, 32'h3F);
      check_register("IRQ_STATUS after the clear", REG_IRQ_STATUS, 32'h0);
      @(negedge fab_clk);
      check_value("irq after the clear", {31'h0, irq}, 32'h0);
      irq_must_be_low = 1'b1;
      irq_seen_high = 1'b0;
      errors_before = errors;

      // Assert the reset a set time after a fab edge and hold it for 12 fab cycles
      @(posedge fab_clk);
      edge_time = $realtime;
      #(offset);
      core_rst_n = 1'b0;
      @(posedge core_clk);
      first_core_edge = $realtime - edge_time;
      note($sformatf("point %0d: core reset asserted %0.0f ps after a fab edge, next core edge %0.0f ps after the fab edge", point,
                     offset * 1000.0, first_core_edge * 1000.0));
      repeat (12) @(posedge fab_clk);
      #(offset);
      core_rst_n = 1'b1;
      flush_link(DPD);
      flush_link(PIM);

      // No event may come from the reset
      wait_core_ready(5000.0);
      repeat (8) @(negedge fab_clk);
      ahb_read(REG_IRQ_STATUS, status_ready);
      check_value($sformatf("IRQ_STATUS after the core reset %0.0f ps after a fab edge", offset * 1000.0), status_ready,
                  32'h0);
      wait_ready_after_reset();
      ahb_read(REG_IRQ_STATUS, data);
      check_value("IRQ_STATUS once the solver is idle again", data, 32'h0);
      irq_must_be_low = 1'b0;
      if (errors != errors_before) begin
        failed++;
        note($sformatf("point %0d failed: IRQ_STATUS 0x%02h after the reset, irq %s", point, status_ready,
                       irq_seen_high ? "high" : "low"));
      end
    end
    note($sformatf("core_reset_irq: %0d of 17 assertion points failed", failed));
  endtask

  // The first read after a core reset that cut a read must carry its own data
  task automatic test_core_reset_first_read();
    logic [31:0] data;
    bit error;
    int waits;
    real offset;
    real start;
    int zero_sets;
    int refused;
    int cut_errors;
    int cut_okay;
    int points;
    int failed;
    int errors_before;
    load_case("workload");
    link_quiet[DPD] = 1'b1;
    link_quiet[PIM] = 1'b1;
    configure(CTRL_ARM | CTRL_DPD_EN, case_words[2], case_words[3], case_words[4]);
    cut_errors = 0;
    cut_okay = 0;
    points = 0;
    failed = 0;

    for (offset = FAB_PERIOD; offset < 3.0 * FAB_PERIOD + 0.01; offset += 0.2) begin
      zero_sets = reset_sets[PIM];
      errors_before = errors;

      // SOLVE_COUNT read cut by a reset over two core edges
      read_meeting_core_reset(REG_SOLVE_COUNT, offset, 2, data, error, waits);
      flush_link(DPD);
      flush_link(PIM);
      judge_read_met_by_reset("SOLVE_COUNT read", offset, 32'h0, data, error, waits);
      if (error) begin
        cut_errors++;
      end else begin
        cut_okay++;
      end

      // Wait for the core with writes alone, so that the next read is the first one
      repeat (3) @(posedge fab_clk);
      start = $realtime;
      error = 1'b1;
      while (error && $realtime - start < 5000.0) begin
        ahb_transfer(1'b1, REG_STATUS, 32'h0, 3'd2, 1'b0, data, error, waits);
      end
      if (error) begin
        fail("core register writes still get ERROR 5000 ns after the short core reset");
      end
      wait_config_copied();
      start = $realtime;
      while (reset_sets[PIM] == zero_sets && $realtime - start < 5000.0) begin
        @(negedge smp_clk);
      end
      if (reset_sets[PIM] == zero_sets) begin
        fail("PIM link: no zero set after the short core reset");
      end
      repeat (16) @(negedge smp_clk);

      // First read, 400 core cycles into a DPD capture
      trigger_capture(0);
      repeat (400) @(posedge core_clk);
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b0, data, error, waits);
      if (error || data !== STATUS_BUSY || waits != 5) begin
        fail($sformatf("first read after a reset %0.3f ns into a read: STATUS %s 0x%08h after %0d wait states, expected OKAY 0x%08h after 5",
                       offset, error ? "ERROR" : "OKAY", data, waits, STATUS_BUSY));
      end else begin
        $display("  check first STATUS read after a reset %0.3f ns into a read: 0x%08h after 5 wait states, ok", offset, data);
      end
      read_field(REG_TRIG_BUSY_COUNT, 0, 16, refused);
      check_value("TRIG_BUSY_COUNT after the capture", 32'(refused), 32'h0);
      points++;
      if (errors != errors_before) begin
        failed++;
      end
    end
    note($sformatf("core_reset_first_read: %0d of %0d points failed, cut reads ended with ERROR %0d times and OKAY %0d times",
                   failed, points, cut_errors, cut_okay));

    // Stop the last solve
    pulse_core_reset();
  endtask

  // A read met by a core reset completes with its own value or ends with ERROR
  task automatic test_core_reset_read();
    logic [31:0] data;
    bit error;
    int waits;
    real offset;
    int okay;
    int errors_seen;
    int most_waits;
    int failed;
    int errors_before;
    load_case("workload");
    link_quiet[DPD] = 1'b1;
    link_quiet[PIM] = 1'b1;
    configure(CTRL_ARM, case_words[2], case_words[3], case_words[4]);
    okay = 0;
    errors_seen = 0;
    most_waits = 0;
    failed = 0;

    // Every 50 ps from the address phase edge to the end of the five wait states
    for (int point = 1; point < 334; point++) begin
      offset = 0.05 * point;
      trigger_capture(0);
      poll_register("SOLVE_COUNT", REG_SOLVE_COUNT, 32'hFFFF, 32'h1, 5000.0);
      errors_before = errors;
      read_meeting_core_reset(REG_SOLVE_COUNT, offset, 4, data, error, waits);
      flush_link(DPD);
      flush_link(PIM);
      judge_read_met_by_reset("SOLVE_COUNT read", offset, 32'h1, data, error, waits);
      if (waits > most_waits) begin
        most_waits = waits;
      end
      if (error) begin
        errors_seen++;
      end else begin
        okay++;
      end
      if (errors != errors_before) begin
        failed++;
      end
      if (point % 50 == 0) begin
        note($sformatf("core_reset_read: %0d points, %0d OKAY, %0d ERROR, %0d failed", point, okay, errors_seen, failed));
      end
      wait_ready_after_reset();
    end
    note($sformatf("core_reset_read: %0d of %0d points failed, %0d OKAY, %0d ERROR, at most %0d wait states", failed,
                   okay + errors_seen, okay, errors_seen, most_waits));
  endtask

  // Bench state at the start of each test
  task automatic clear_bench_state();
    link_checking = 1'b0;
    trigger_request = 1'b0;
    trigger_pulses = 0;
    stream_base = 0;
    stream_index = 0;
    scan_mode = 1'b0;
    irq_must_be_low = 1'b0;
    solve_base = 0;
    trigger_core_cycle = 0;
    trigger_smp_edge = 0;
    case_captures = 0;
    reset_watch_armed = 1'b0;
    nco_sync_edges.delete();
    capture_edges.delete();
    phase_mark = -1;
    for (int link = 0; link < 2; link++) begin
      ready_mode[link] = READY_HIGH;
      ready_budget[link] = -1;
      link_quiet[link] = 1'b0;
      link_hold_exempt[link] = 1'b0;
      next_index[link] = 0;
      set_count[link] = 0;
      word_count[link] = 0;
      last_accept_cycle[link] = 0;
      prev_stall[link] = 1'b0;
      prev_data[link] = '0;
      prev_index[link] = '0;
      sent_before[link] = 0;
      reset_set_due[link] = 1'b0;
      in_reset_set[link] = 1'b0;
      reset_sets[link] = 0;
      word_check[link] = 1'b0;
      word_check_capture[link] = 0;
      took_word[link] = 1'b0;
    end
    reset_set_due[PIM] = 1'b1;
  endtask

  function automatic real test_limit_ns(input string name);
    case (name)
      "workload": return 60000.0;
      "converge": return 200000.0;
      "overrun": return 200000.0;
      "config_race": return 150000.0;
      "singular": return 250000.0;
      "phase": return 200000.0;
      "core_reset": return 300000.0;
      "smp_reset": return 150000.0;
      "fab_reset": return 150000.0;
      "registers_triggers": return 350000.0;
      "pim_busy": return 200000.0;
      "core_reset_pim": return 150000.0;
      "smp_reset_pim": return 150000.0;
      "reset_copy": return 250000.0;
      "reset_link": return 60000.0;
      "reset_sync_edge": return 100000.0;
      "nco_sync": return 120000.0;
      "nco_phase": return 250000.0;
      "smp_reset_rows": return 100000.0;
      "limits": return 200000.0;
      "core_reset_irq": return 150000.0;
      "core_reset_first_read": return 150000.0;
      "core_reset_read": return 800000.0;
      default: return 1000.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "converge": test_converge();
      "overrun": test_overrun();
      "config_race": test_config_race();
      "singular": test_singular();
      "phase": test_phase();
      "core_reset": test_core_reset();
      "smp_reset": test_smp_reset();
      "fab_reset": test_fab_reset();
      "registers_triggers": test_registers_triggers();
      "pim_busy": test_pim_busy();
      "core_reset_pim": test_core_reset_pim();
      "smp_reset_pim": test_smp_reset_pim();
      "reset_copy": test_reset_copy();
      "reset_link": test_reset_link();
      "reset_sync_edge": test_reset_sync_edge();
      "nco_sync": test_nco_sync();
      "nco_phase": test_nco_phase();
      "smp_reset_rows": test_smp_reset_rows();
      "limits": test_limits();
      "core_reset_irq": test_core_reset_irq();
      "core_reset_first_read": test_core_reset_first_read();
      "core_reset_read": test_core_reset_read();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main
  initial begin
    string tests [$];
    string name;
    act_basis = '0;
    act_sample = '0;
    obs_sample = '0;
    res_sample = '0;
    act_coef_ready = 1'b0;
    pim_coef_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ahb_start_ns = 0.0;
    for (int i = 0; i < MAX_CAPTURES * 128; i++) begin
      samples[i] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end

    // Split a list of tests, which run one after another from a full reset each
    name = "";
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        tests.push_back(name);
        name = "";
      end else begin
        name = {name, string'(test_name[i])};
      end
    end
    tests.push_back(name);

    foreach (tests[i]) begin
      clear_bench_state();
      deadline_ns = $realtime + test_limit_ns(tests[i]);
      note($sformatf("test %s, core clock %0.4f ns, sample clock %0.4f ns, fabric clock %0.4f ns", tests[i], core_period,
                     SMP_PERIOD, FAB_PERIOD));
      start_up();
      run_test(tests[i]);

      // Nothing may be left half sent
      for (int link = 0; link < 2; link++) begin
        if (next_index[link] != 0) begin
          fail($sformatf("%s link: a set stopped after word %0d", link_name(link), next_index[link] - 1));
        end
      end
      note($sformatf("test %s done, %0d core cycles, %0d failures so far", tests[i], core_cycles, errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", errors);
    end
    $finish;
  end

endmodule
