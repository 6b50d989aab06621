// Configuration and status crossings between the control and core clocks.
module cdc (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        shadow_enable,
  input  logic        shadow_mmse,
  input  logic [15:0] shadow_active,
  input  logic [15:0] shadow_qam16,
  input  logic [15:0] shadow_noise,
  input  logic        commit,
  output logic        commit_pending,
  output logic        status_update,
  output logic [4:0]  status_events,
  output logic        status_core_reset,
  output logic [15:0] status_sat_count,
  output logic [31:0] status_slot_count,
  output logic [31:0] status_slot_cycles,
  output logic [31:0] status_factor_cycles,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_mmse,
  output logic [15:0] cfg_active,
  output logic [15:0] cfg_qam16,
  output logic [15:0] cfg_noise,
  input  logic        cfg_taken,
  input  logic        ts_done,
  input  logic [31:0] ts_cycles,
  input  logic [31:0] ts_factor_cycles,
  input  logic [15:0] ts_sat_count,
  input  logic        ts_nonpos,
  input  logic        gram_framing,
  input  logic        mf_framing,
  input  logic        slot_mismatch
);

  localparam int CFG_WIDTH = 50;
  localparam int STATUS_WIDTH = 118;

  // CONFIGURATION, CONTROL SIDE
  // The bus has no reset. It loads while the handshake is idle at both
  // ends, which during a control reset is at every control edge, since the
  // reset clears the request and the synchronized acknowledge that idleness
  // is judged from. The core copies a set two to three core cycles after
  // the request rises, and the first reload comes at the first control edge
  // after the reset asserts, at least one control period after the request
  // rose.
  logic                 cfg_req;
  logic                 cfg_ack_sync;
  logic                 cfg_fetch_sync;
  logic                 send_reset_values;     // once after a control reset
  logic                 commit_queued;
  logic                 commit_in_flight;
  logic [CFG_WIDTH-1:0] cfg_bus;
  logic                 cfg_idle;
  logic                 cfg_load;
  logic                 cfg_resend;
  logic                 cfg_done;

  assign cfg_idle = ~cfg_req & ~cfg_ack_sync;
  assign cfg_load = cfg_idle & (send_reset_values | commit_queued);
  assign cfg_resend = cfg_idle & ~cfg_load & cfg_fetch_sync;
  assign cfg_done = cfg_req & cfg_ack_sync;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cfg_req <= 1'b0;
      send_reset_values <= 1'b1;
      commit_queued <= 1'b0;
      commit_in_flight <= 1'b0;
    end else begin
      if (cfg_load || cfg_resend) begin
        cfg_req <= 1'b1;
      end else if (cfg_done) begin
        cfg_req <= 1'b0;
      end
      if (cfg_load) begin
        send_reset_values <= 1'b0;
      end
      commit_queued <= commit | (commit_queued & ~cfg_load);
      if (cfg_load) begin
        commit_in_flight <= commit_queued;
      end else if (cfg_done) begin
        commit_in_flight <= 1'b0;
      end
    end
  end

  // The first load after a control reset comes before any register write
  // can land, so the shadows still hold their reset values.
  always_ff @(posedge ctl_clk) begin
    if (cfg_load) begin
      cfg_bus <= {shadow_noise, shadow_qam16, shadow_active, shadow_mmse, shadow_enable};
    end
  end

  assign commit_pending = commit_queued | commit_in_flight;

  // CONFIGURATION, CORE SIDE
  // The set is copied when the request arrives and acknowledged once it is
  // copied. A later transfer replaces the copy, and the detector takes the
  // newest copy at the next timeslot start.
  logic                 cfg_req_sync;
  logic                 cfg_captured;
  logic                 cfg_capture;
  logic                 cfg_offer;
  logic                 cfg_offer_next;
  logic                 cfg_ack;
  logic                 cfg_fetch;             // core has no set: ask for one
  logic [CFG_WIDTH-1:0] cfg_hold;

  sync_2ff #(
    .WIDTH (1)
  ) u_cfg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  assign cfg_capture = cfg_req_sync & ~cfg_captured;
  assign cfg_offer_next = cfg_capture | (cfg_offer & ~cfg_taken);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_captured <= 1'b0;
      cfg_offer <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_fetch <= 1'b1;
    end else begin
      cfg_captured <= cfg_req_sync;
      cfg_offer <= cfg_offer_next;
      cfg_ack <= cfg_req_sync & cfg_captured;
      if (cfg_taken && cfg_offer) begin
        cfg_fetch <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_capture) begin
      cfg_hold <= cfg_bus;
    end
  end

  assign cfg_valid = cfg_offer;
  assign cfg_enable = cfg_hold[0];
  assign cfg_mmse = cfg_hold[1];
  assign cfg_active = cfg_hold[17:2];
  assign cfg_qam16 = cfg_hold[33:18];
  assign cfg_noise = cfg_hold[49:34];

  sync_2ff #(
    .WIDTH (2)
  ) u_cfg_ack_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     ({cfg_fetch, cfg_ack}),
    .q     ({cfg_fetch_sync, cfg_ack_sync})
  );

  // STATUS, CORE SIDE
  // Events collect until the next snapshot. A snapshot goes out after
  // every timeslot, every event, a core reset and a control-side request.
  // The first snapshot after a core reset carries the reset mark, so that
  // events cleared by the reset are not lost without a trace. No snapshot
  // loads while the core reset lasts: one raised just before it keeps its
  // bus while the control side may still be taking it.
  logic [4:0]              event_in;
  logic [4:0]              event_held;
  logic                    reset_mark;            // no snapshot since the core reset
  logic                    status_dirty;
  logic [15:0]             last_sat_count;
  logic [31:0]             slot_count;
  logic [31:0]             last_slot_cycles;
  logic [31:0]             last_factor_cycles;
  logic                    status_req;
  logic                    status_ack_sync;
  logic                    status_fetch_sync;
  logic                    status_req_sync;
  logic                    status_ack;
  logic                    status_fetch;          // control side lost its copy
  logic                    status_idle;
  logic                    status_load;
  logic [STATUS_WIDTH-1:0] status_bus;

  assign event_in[0] = ts_done & ts_nonpos;
  assign event_in[1] = gram_framing;
  assign event_in[2] = mf_framing;
  assign event_in[3] = slot_mismatch;
  assign event_in[4] = ts_done & (ts_sat_count != 16'd0);

  assign status_idle = ~status_req & ~status_ack_sync;
  assign status_load = status_idle & (status_dirty | status_fetch_sync);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_held <= '0;
      reset_mark <= 1'b1;
      status_dirty <= 1'b0;
      status_req <= 1'b0;
    end else begin
      if (status_load) begin
        event_held <= event_in;
        reset_mark <= 1'b0;
        status_dirty <= (|event_in) | ts_done;
      end else begin
        event_held <= event_held | event_in;
        status_dirty <= status_dirty | (|event_in) | ts_done | reset_mark;
      end
      if (status_load) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_sat_count <= '0;
      slot_count <= '0;
      last_slot_cycles <= '0;
      last_factor_cycles <= '0;
    end else if (ts_done) begin
      last_sat_count <= ts_sat_count;
      slot_count <= slot_count + 32'd1;
      last_slot_cycles <= ts_cycles;
      last_factor_cycles <= ts_factor_cycles;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_bus <= {reset_mark, event_held, last_sat_count, slot_count, last_slot_cycles, last_factor_cycles};
    end
  end

  sync_2ff #(
    .WIDTH (2)
  ) u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({status_fetch, status_ack}),
    .q     ({status_fetch_sync, status_ack_sync})
  );

  // STATUS, CONTROL SIDE
  sync_2ff #(
    .WIDTH (1)
  ) u_status_req_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  assign status_update = status_req_sync & ~status_ack;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      status_ack <= 1'b0;
      status_fetch <= 1'b1;
    end else begin
      status_ack <= status_req_sync;
      if (status_update) begin
        status_fetch <= 1'b0;
      end
    end
  end

  // The mark counts only where the control side has taken a snapshot since
  // its own reset, so that both resets together and a control reset alone
  // leave STATUS at 0.
  assign status_core_reset = status_bus[117] & ~status_fetch;
  assign status_events = status_bus[116:112];
  assign status_sat_count = status_bus[111:96];
  assign status_slot_count = status_bus[95:64];
  assign status_slot_cycles = status_bus[63:32];
  assign status_factor_cycles = status_bus[31:0];

endmodule
