// Control registers and crossings

module qrd_regs (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_raw_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_rst_raw_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // Bus side, fabric clock
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_wdata_valid,
  output logic [1:0]  reply,
  output logic [31:0] reply_rdata,
  output logic        late_valid,
  output logic        late_error,
  output logic [31:0] late_rdata,
  output logic        irq,

  // Core copy of the configuration
  output logic [16:0] cfg_beta,
  output logic [4:0]  cfg_thresh,
  output logic        cfg_dpd_en,
  output logic        cfg_pim_en,

  // Sample-clock copy and triggers
  input  logic        capture_idle_smp,
  output logic        cfg_arm_smp,
  output logic [31:0] cfg_freq_smp,
  output logic        cfg_ready_smp,
  output logic        nco_restart_smp,
  output logic        trig_req_smp,

  // Core status
  input  logic        core_clearing,
  input  logic        stat_busy,
  input  logic        stat_pim_pending,
  input  logic [2:0]  stat_dpd_cause,
  input  logic [2:0]  stat_pim_cause,
  input  logic        stat_dpd_valid,
  input  logic        stat_pim_valid,
  input  logic [15:0] stat_solve_count,
  input  logic [31:0] stat_solve_cycles,
  input  logic [15:0] stat_trig_busy_count,
  input  logic [15:0] stat_dpd_overrun,
  input  logic [15:0] stat_pim_overrun,
  input  logic [31:0] stat_capture_phase,
  input  logic        evt_dpd_done,
  input  logic        evt_pim_done,
  input  logic        evt_dpd_singular,
  input  logic        evt_pim_singular,
  input  logic        evt_overrun,
  input  logic        evt_solve_done,
  output logic [7:0]  rb_addr,
  input  logic [31:0] rb_data
);

  localparam logic [1:0] REPLY_OKAY = 2'd0;
  localparam logic [1:0] REPLY_ERROR = 2'd1;
  localparam logic [1:0] REPLY_WAIT = 2'd2;

  // Word addresses of the fabric registers
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_TRIGGER = 10'h002;
  localparam logic [9:0] ADDR_BETA = 10'h003;
  localparam logic [9:0] ADDR_NCO_FREQ = 10'h004;
  localparam logic [9:0] ADDR_THRESH = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h007;
  localparam logic [9:0] ADDR_CONFIG_PENDING = 10'h008;
  localparam logic [9:0] ADDR_TRIG_RESET_COUNT = 10'h009;

  // Word addresses of the core registers, low byte
  localparam logic [7:0] ADDR_STATUS = 8'h40;
  localparam logic [7:0] ADDR_SOLVE_COUNT = 8'h41;
  localparam logic [7:0] ADDR_SOLVE_CYCLES = 8'h42;
  localparam logic [7:0] ADDR_TRIG_BUSY_COUNT = 8'h43;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h44;
  localparam logic [7:0] ADDR_CAPTURE_PHASE = 8'h45;

  localparam logic [31:0] ID_VALUE = 32'h5152_4401;
  localparam logic [2:0] CTRL_RESET = 3'h6;
  localparam logic [16:0] BETA_RESET = 17'h0F333;
  localparam logic [4:0] THRESH_RESET = 5'd10;

  // Reset state of the other clocks, seen in the fabric clock
  logic core_reset_fab_n;
  logic smp_reset_fab_n;
  logic core_ready;
  logic core_ready_fab;
  logic core_blocked;

  qrd_reset_sync u_core_reset_fab (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_raw_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_fab_n)
  );

  qrd_reset_sync u_smp_reset_fab (
    .clk       (fab_clk),
    .rst_n_in  (smp_rst_raw_n),
    .scan_mode (scan_mode),
    .rst_n_out (smp_reset_fab_n)
  );

  // Reset with the core's own reset, so that a fabric reset leaves the flag valid
  qrd_sync u_core_ready_sync (
    .clk   (fab_clk),
    .rst_n (core_reset_fab_n),
    .d     (core_ready),
    .q     (core_ready_fab)
  );

  assign core_blocked = !core_reset_fab_n || !core_ready_fab;

  // Wait for the handshake synchronizers after a fabric reset
  logic [1:0] settle_count;
  logic       settled;

  assign settled = settle_count == 2'd3;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // Decode the address phase
  logic core_access;
  logic trigger_write;

  assign core_access = (bus_addr[9:8] == 2'd0) && (bus_addr[7:6] != 2'd0);
  assign trigger_write = bus_write && (bus_addr == ADDR_TRIGGER);

  always_comb begin
    if ((core_access || trigger_write) && core_blocked) begin
      reply = REPLY_ERROR;
    end else if (core_access && !bus_write) begin
      reply = REPLY_WAIT;
    end else begin
      reply = REPLY_OKAY;
    end
  end

  // Hold the write's address until its data phase ends
  logic [9:0] write_addr;
  logic       write_refused;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      write_refused <= 1'b0;
    end else if (bus_valid && bus_write) begin
      write_refused <= reply == REPLY_ERROR;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (bus_valid && bus_write) begin
      write_addr <= bus_addr;
    end
  end

  // Fabric registers
  logic [2:0]  ctrl;
  logic [16:0] beta;
  logic [31:0] freq;
  logic [4:0]  thresh;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_status;
  logic [15:0] trig_reset_count;
  logic [2:0]  ctrl_next;
  logic [16:0] beta_next;
  logic [31:0] freq_next;
  logic [4:0]  thresh_next;
  logic [5:0]  irq_enable_next;
  logic [5:0]  irq_status_next;
  logic [15:0] trig_reset_count_next;
  logic [5:0]  irq_events;
  logic [5:0]  irq_clear;
  logic        write_ctrl;
  logic        write_beta;
  logic        write_freq;
  logic        write_thresh;
  logic        write_trigger;
  logic        config_write;
  logic        trigger_fire;
  logic        trigger_refused;

  assign write_ctrl = bus_wdata_valid && (write_addr == ADDR_CTRL);
  assign write_beta = bus_wdata_valid && (write_addr == ADDR_BETA);
  assign write_freq = bus_wdata_valid && (write_addr == ADDR_NCO_FREQ);
  assign write_thresh = bus_wdata_valid && (write_addr == ADDR_THRESH);
  assign write_trigger = bus_wdata_valid && (write_addr == ADDR_TRIGGER) && bus_wdata[0];
  assign config_write = write_ctrl || write_beta || write_freq || write_thresh;
  assign trigger_fire = write_trigger && !write_refused;
  assign trigger_refused = write_trigger && write_refused;

  assign ctrl_next = write_ctrl ? bus_wdata[2:0] : ctrl;
  assign beta_next = write_beta ? bus_wdata[16:0] : beta;
  assign freq_next = write_freq ? bus_wdata : freq;
  assign thresh_next = write_thresh ? bus_wdata[4:0] : thresh;

  assign irq_enable_next = (bus_wdata_valid && (write_addr == ADDR_IRQ_ENABLE)) ? bus_wdata[5:0] : irq_enable;

  // A new event wins over a clear in the same cycle
  assign irq_clear = (bus_wdata_valid && (write_addr == ADDR_IRQ_STATUS)) ? bus_wdata[5:0] : 6'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign trig_reset_count_next = trig_reset_count + {15'd0, trigger_refused};

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl <= CTRL_RESET;
      beta <= BETA_RESET;
      freq <= '0;
      thresh <= THRESH_RESET;
      irq_enable <= '0;
      irq_status <= '0;
      trig_reset_count <= '0;
      irq <= 1'b0;
    end else begin
      ctrl <= ctrl_next;
      beta <= beta_next;
      freq <= freq_next;
      thresh <= thresh_next;
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      trig_reset_count <= trig_reset_count_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Configuration copy to the core clock
  logic        core_cfg_dirty;
  logic        core_cfg_req;
  logic        core_cfg_ack;
  logic        core_cfg_ack_fab;
  logic        core_cfg_start;
  logic        core_cfg_word_clk;
  logic [23:0] core_cfg_word;

  qrd_sync u_core_cfg_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_cfg_ack),
    .q     (core_cfg_ack_fab)
  );

  assign core_cfg_start = !core_cfg_req && !core_cfg_ack_fab && settled && (core_cfg_dirty || config_write);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      core_cfg_dirty <= 1'b1;
      core_cfg_req <= 1'b0;
    end else if (!core_reset_fab_n) begin
      core_cfg_dirty <= 1'b1;
      core_cfg_req <= 1'b0;
    end else if (core_cfg_start) begin
      core_cfg_dirty <= 1'b0;
      core_cfg_req <= 1'b1;
    end else begin
      if (config_write) begin
        core_cfg_dirty <= 1'b1;
      end
      if (core_cfg_req && core_cfg_ack_fab) begin
        core_cfg_req <= 1'b0;
      end
    end
  end

  // Load the shadow word through a clock gate
  // The word takes no reset, because the core may still load it after a
  // fabric reset has dropped the request.
  qrd_clock_gate u_core_cfg_word_gate (
    .clk         (fab_clk),
    .enable      (core_cfg_start),
    .test_enable (scan_en),
    .gclk        (core_cfg_word_clk)
  );

  always_ff @(posedge core_cfg_word_clk) begin
    core_cfg_word <= {ctrl_next[2:1], beta_next, thresh_next};
  end

  // Configuration copy to the sample clock
  logic        smp_cfg_dirty;
  logic        smp_cfg_req;
  logic        smp_cfg_ack;
  logic        smp_cfg_ack_fab;
  logic        smp_cfg_start;
  logic        smp_cfg_word_clk;
  logic [32:0] smp_cfg_word;

  qrd_sync u_smp_cfg_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (smp_cfg_ack),
    .q     (smp_cfg_ack_fab)
  );

  assign smp_cfg_start = !smp_cfg_req && !smp_cfg_ack_fab && settled && (smp_cfg_dirty || config_write);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      smp_cfg_dirty <= 1'b1;
      smp_cfg_req <= 1'b0;
    end else if (!smp_reset_fab_n) begin
      smp_cfg_dirty <= 1'b1;
      smp_cfg_req <= 1'b0;
    end else if (smp_cfg_start) begin
      smp_cfg_dirty <= 1'b0;
      smp_cfg_req <= 1'b1;
    end else begin
      if (config_write) begin
        smp_cfg_dirty <= 1'b1;
      end
      if (smp_cfg_req && smp_cfg_ack_fab) begin
        smp_cfg_req <= 1'b0;
      end
    end
  end

  // Load the shadow word through a clock gate
  // The word takes no reset, for the same reason as the core copy's.
  qrd_clock_gate u_smp_cfg_word_gate (
    .clk         (fab_clk),
    .enable      (smp_cfg_start),
    .test_enable (scan_en),
    .gclk        (smp_cfg_word_clk)
  );

  always_ff @(posedge smp_cfg_word_clk) begin
    smp_cfg_word <= {ctrl_next[0], freq_next};
  end

  // Copies that follow a reset of any clock
  // Triggers are refused until both copies have been acknowledged, so that no
  // capture runs with reset values that the registers do not show.
  logic reset_copy;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !core_reset_fab_n || !smp_reset_fab_n) begin
      reset_copy <= 1'b1;
    end else if (!core_cfg_dirty && !core_cfg_req && !smp_cfg_dirty && !smp_cfg_req) begin
      reset_copy <= 1'b0;
    end
  end

  // Trigger request to the sample clock
  logic trig_queued;
  logic trig_req;
  logic trig_ack;
  logic trig_ack_fab;

  qrd_sync u_trig_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (trig_ack),
    .q     (trig_ack_fab)
  );

  // A write made while a request is out, or while the sample clock is in
  // reset, waits for the next request. A sample reset drops the request in
  // flight, because the capture that it started is aborted by that reset.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      trig_queued <= 1'b0;
      trig_req <= 1'b0;
    end else if (!smp_reset_fab_n) begin
      trig_req <= 1'b0;
      if (trigger_fire) begin
        trig_queued <= 1'b1;
      end
    end else if (!trig_req && !trig_ack_fab && settled && (trig_queued || trigger_fire)) begin
      trig_queued <= 1'b0;
      trig_req <= 1'b1;
    end else begin
      if (trigger_fire) begin
        trig_queued <= 1'b1;
      end
      if (trig_req && trig_ack_fab) begin
        trig_req <= 1'b0;
      end
    end
  end

  // Core register read
  logic       read_wanted;
  logic       read_req;
  logic [7:0] read_addr;
  logic       read_ack;
  logic       read_ack_fab;
  logic [31:0] read_data;

  qrd_sync u_read_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (read_ack),
    .q     (read_ack_fab)
  );

  // A core reset during the handshake ends the access with ERROR
  assign late_valid = read_wanted && read_req && read_ack_fab && !core_blocked;
  assign late_error = read_wanted && core_blocked;
  assign late_rdata = read_data;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_wanted <= 1'b0;
      read_req <= 1'b0;
    end else if (bus_valid && (reply == REPLY_WAIT)) begin
      read_wanted <= 1'b1;
    end else if (late_valid || late_error) begin
      read_wanted <= 1'b0;
      read_req <= 1'b0;
    end else if (core_blocked) begin
      read_req <= 1'b0;
    end else if (read_wanted && !read_req && !read_ack_fab && settled) begin
      read_req <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (bus_valid && (reply == REPLY_WAIT)) begin
      read_addr <= bus_addr[7:0];
    end
  end

  // Fabric read data, with a write that ends in this cycle already applied
  logic config_pending;

  assign config_pending = core_cfg_dirty || core_cfg_req || smp_cfg_dirty || smp_cfg_req || config_write;

  always_comb begin
    case (bus_addr)
      ADDR_ID: reply_rdata = ID_VALUE;
      ADDR_CTRL: reply_rdata = {29'd0, ctrl_next};
      ADDR_BETA: reply_rdata = {15'd0, beta_next};
      ADDR_NCO_FREQ: reply_rdata = freq_next;
      ADDR_THRESH: reply_rdata = {27'd0, thresh_next};
      ADDR_IRQ_ENABLE: reply_rdata = {26'd0, irq_enable_next};
      ADDR_IRQ_STATUS: reply_rdata = {26'd0, irq_status_next};
      ADDR_CONFIG_PENDING: reply_rdata = {31'd0, config_pending};
      ADDR_TRIG_RESET_COUNT: reply_rdata = {16'd0, trig_reset_count_next};
      default: reply_rdata = '0;
    endcase
  end

  // Interrupt events from the core clock
  logic [5:0] event_toggle;
  logic [5:0] event_toggle_fab;
  logic [5:0] event_seen;
  logic [1:0] arm_count;

  qrd_sync #(
    .WIDTH (6)
  ) u_event_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (event_toggle),
    .q     (event_toggle_fab)
  );

  // Drop toggles that a reset of either side has moved
  assign irq_events = (arm_count == 2'd3) ? (event_toggle_fab ^ event_seen) : 6'd0;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      event_seen <= '0;
      arm_count <= '0;
    end else begin
      event_seen <= event_toggle_fab;
      if (core_blocked) begin
        arm_count <= '0;
      end else if (arm_count != 2'd3) begin
        arm_count <= arm_count + 1'b1;
      end
    end
  end

  // Core side: ready flag, held low for eight cycles after the clear pass
  logic [2:0] ready_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_clearing) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (ready_count == 3'd7) begin
      core_ready <= 1'b1;
    end else begin
      ready_count <= ready_count + 1'b1;
    end
  end

  // Core side: event toggles
  // The toggles hold through a core reset and clear in the clear pass. A
  // change at the reset itself could reach the fabric side before it is
  // blocked, two fabric edges after the assertion, and be taken as an
  // event. The clear pass starts after the release, when it is blocked.
  logic [5:0] event_pulses;

  assign event_pulses = {evt_solve_done, evt_overrun, evt_pim_singular, evt_dpd_singular, evt_pim_done, evt_dpd_done};

  always_ff @(posedge core_clk) begin
    if (core_rst_n && core_clearing) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ event_pulses;
    end
  end

  // Core side: configuration copy
  logic core_cfg_req_core;
  logic core_cfg_load;
  logic core_cfg_clk;

  qrd_sync u_core_cfg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_cfg_req),
    .q     (core_cfg_req_core)
  );

  assign core_cfg_load = core_cfg_req_core && !core_cfg_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_cfg_ack <= 1'b0;
    end else begin
      core_cfg_ack <= core_cfg_req_core;
    end
  end

  // Load the copy through a clock gate
  // The gate is open in reset, so that the copy takes its reset value.
  qrd_clock_gate u_core_cfg_gate (
    .clk         (core_clk),
    .enable      (core_cfg_load || !core_rst_n),
    .test_enable (scan_en),
    .gclk        (core_cfg_clk)
  );

  always_ff @(posedge core_cfg_clk) begin
    if (!core_rst_n) begin
      cfg_dpd_en <= CTRL_RESET[1];
      cfg_pim_en <= CTRL_RESET[2];
      cfg_beta <= BETA_RESET;
      cfg_thresh <= THRESH_RESET;
    end else begin
      cfg_dpd_en <= core_cfg_word[22];
      cfg_pim_en <= core_cfg_word[23];
      cfg_beta <= core_cfg_word[21:5];
      cfg_thresh <= core_cfg_word[4:0];
    end
  end

  // Core side: register read
  logic       read_req_core;
  logic [1:0] read_step;
  logic [7:0] core_read_addr;
  logic [31:0] core_read_value;
  logic        read_capture;
  logic        read_data_clk;

  qrd_sync u_read_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_req),
    .q     (read_req_core)
  );

  // Number the coefficient words from 0x200
  assign rb_addr = {1'b0, core_read_addr[6:0]};

  logic [31:0] status_value;

  always_comb begin
    case (core_read_addr)
      ADDR_STATUS: status_value = {18'd0, stat_pim_valid, stat_dpd_valid, 1'b0, stat_pim_cause, 1'b0, stat_dpd_cause, 2'd0, stat_pim_pending, stat_busy};
      ADDR_SOLVE_COUNT: status_value = {16'd0, stat_solve_count};
      ADDR_SOLVE_CYCLES: status_value = stat_solve_cycles;
      ADDR_TRIG_BUSY_COUNT: status_value = {16'd0, stat_trig_busy_count};
      ADDR_OVERRUN_COUNT: status_value = {stat_pim_overrun, stat_dpd_overrun};
      ADDR_CAPTURE_PHASE: status_value = stat_capture_phase;
      default: status_value = '0;
    endcase
  end

  assign core_read_value = core_read_addr[7] ? rb_data : status_value;

  // Take the address, give the read-back one cycle, then answer
  assign read_capture = read_req_core && !read_ack && (read_step == 2'd2);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_step <= '0;
      read_ack <= 1'b0;
    end else if (read_req_core && !read_ack) begin
      if (read_step == 2'd0) begin
        read_step <= 2'd1;
      end else if (read_step == 2'd1) begin
        read_step <= 2'd2;
      end else begin
        read_ack <= 1'b1;
        read_step <= 2'd0;
      end
    end else if (!read_req_core) begin
      read_step <= '0;
      read_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_req_core && !read_ack && (read_step == 2'd0)) begin
      core_read_addr <= read_addr;
    end
  end

  // Capture the value through a clock gate
  // The word takes no reset, because the fabric side may still load it
  // until two fabric edges after a core reset is asserted.
  qrd_clock_gate u_read_data_gate (
    .clk         (core_clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= core_read_value;
  end

  // Sample side: configuration copy
  logic smp_cfg_req_smp;
  logic smp_cfg_load;
  logic smp_cfg_clk;

  qrd_sync u_smp_cfg_req_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (smp_cfg_req),
    .q     (smp_cfg_req_smp)
  );

  // Load only between captures, because a new NCO word restarts the phase
  assign smp_cfg_load = smp_cfg_req_smp && !smp_cfg_ack && capture_idle_smp;
  assign nco_restart_smp = smp_cfg_load && (smp_cfg_word[31:0] != cfg_freq_smp);

  always_ff @(posedge smp_clk) begin
    if (!smp_rst_n) begin
      smp_cfg_ack <= 1'b0;
    end else if (smp_cfg_load) begin
      smp_cfg_ack <= 1'b1;
    end else if (!smp_cfg_req_smp) begin
      smp_cfg_ack <= 1'b0;
    end
  end

  // Load the copy through a clock gate
  // The gate is open in reset, so that the copy takes its reset value.
  qrd_clock_gate u_smp_cfg_gate (
    .clk         (smp_clk),
    .enable      (smp_cfg_load || !smp_rst_n),
    .test_enable (scan_en),
    .gclk        (smp_cfg_clk)
  );

  always_ff @(posedge smp_cfg_clk) begin
    if (!smp_rst_n) begin
      cfg_arm_smp <= CTRL_RESET[0];
      cfg_freq_smp <= '0;
    end else begin
      cfg_arm_smp <= smp_cfg_word[32];
      cfg_freq_smp <= smp_cfg_word[31:0];
    end
  end

  // Sample side: configuration valid for a capture
  // The copy must have been loaded since the sample reset, and no copy that
  // follows a reset of another clock may be on its way.
  logic smp_cfg_loaded;
  logic reset_copy_smp;

  qrd_sync u_reset_copy_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (reset_copy),
    .q     (reset_copy_smp)
  );

  always_ff @(posedge smp_clk) begin
    if (!smp_rst_n) begin
      smp_cfg_loaded <= 1'b0;
    end else if (smp_cfg_load) begin
      smp_cfg_loaded <= 1'b1;
    end
  end

  assign cfg_ready_smp = smp_cfg_loaded && !reset_copy_smp;

  // Sample side: one trigger pulse per request
  logic trig_req_at_smp;

  qrd_sync u_trig_req_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (trig_req),
    .q     (trig_req_at_smp)
  );

  always_ff @(posedge smp_clk) begin
    if (!smp_rst_n) begin
      trig_ack <= 1'b0;
      trig_req_smp <= 1'b0;
    end else begin
      trig_ack <= trig_req_at_smp;
      trig_req_smp <= trig_req_at_smp && !trig_ack;
    end
  end

endmodule
