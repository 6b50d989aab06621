// Seedeater-JD decision-feedback joint detector, top level.
module seedeater #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        ctl_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,

  input  logic        gram_valid,
  output logic        gram_ready,
  input  logic        gram_last,
  input  logic [1:0]  gram_slot,
  input  logic [31:0] gram_data,

  input  logic        mf_valid,
  output logic        mf_ready,
  input  logic        mf_last,
  input  logic [1:0]  mf_slot,
  input  logic [31:0] mf_data,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic        sym_last,
  output logic [31:0] sym_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic ctl_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_pin_n (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n     (ctl_rst_sync_n)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // REGISTER PORT
  logic        shadow_enable;
  logic        shadow_mmse;
  logic [15:0] shadow_active;
  logic [15:0] shadow_qam16;
  logic [15:0] shadow_noise;
  logic        commit;
  logic        commit_pending;
  logic        status_update;
  logic [4:0]  status_events;
  logic        status_core_reset;
  logic [15:0] status_sat_count;
  logic [31:0] status_slot_count;
  logic [31:0] status_slot_cycles;
  logic [31:0] status_factor_cycles;

  reg_port #(
    .LANES (LANES)
  ) u_reg_port (
    .clk                  (ctl_clk),
    .rst_n                (ctl_rst_sync_n),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .shadow_enable        (shadow_enable),
    .shadow_mmse          (shadow_mmse),
    .shadow_active        (shadow_active),
    .shadow_qam16         (shadow_qam16),
    .shadow_noise         (shadow_noise),
    .commit               (commit),
    .commit_pending       (commit_pending),
    .status_update        (status_update),
    .status_events        (status_events),
    .status_core_reset    (status_core_reset),
    .status_sat_count     (status_sat_count),
    .status_slot_count    (status_slot_count),
    .status_slot_cycles   (status_slot_cycles),
    .status_factor_cycles (status_factor_cycles)
  );

  // CROSSINGS
  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_mmse;
  logic [15:0] cfg_active;
  logic [15:0] cfg_qam16;
  logic [15:0] cfg_noise;
  logic        cfg_taken;
  logic        ts_done;
  logic [31:0] ts_cycles;
  logic [31:0] ts_factor_cycles;
  logic [15:0] ts_sat_count;
  logic        ts_nonpos;
  logic        gram_framing;
  logic        mf_framing;
  logic        slot_mismatch;

  cdc u_cdc (
    .ctl_clk              (ctl_clk),
    .ctl_rst_n            (ctl_rst_sync_n),
    .shadow_enable        (shadow_enable),
    .shadow_mmse          (shadow_mmse),
    .shadow_active        (shadow_active),
    .shadow_qam16         (shadow_qam16),
    .shadow_noise         (shadow_noise),
    .commit               (commit),
    .commit_pending       (commit_pending),
    .status_update        (status_update),
    .status_events        (status_events),
    .status_core_reset    (status_core_reset),
    .status_sat_count     (status_sat_count),
    .status_slot_count    (status_slot_count),
    .status_slot_cycles   (status_slot_cycles),
    .status_factor_cycles (status_factor_cycles),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .cfg_valid            (cfg_valid),
    .cfg_enable           (cfg_enable),
    .cfg_mmse             (cfg_mmse),
    .cfg_active           (cfg_active),
    .cfg_qam16            (cfg_qam16),
    .cfg_noise            (cfg_noise),
    .cfg_taken            (cfg_taken),
    .ts_done              (ts_done),
    .ts_cycles            (ts_cycles),
    .ts_factor_cycles     (ts_factor_cycles),
    .ts_sat_count         (ts_sat_count),
    .ts_nonpos            (ts_nonpos),
    .gram_framing         (gram_framing),
    .mf_framing           (mf_framing),
    .slot_mismatch        (slot_mismatch)
  );

  // INPUT STREAMS
  logic            gram_wr_en;
  logic            gram_wr_bank;
  logic [8:0]      gram_wr_addr;
  logic [31:0]     gram_wr_data;
  logic            gram_done;
  logic [1:0]      gram_full;
  logic [1:0]      gram_owned;
  logic [1:0][1:0] gram_tag;
  logic [1:0][2:0] gram_stamp;
  logic            gram_core_bank;
  logic            gram_discard;
  logic            gram_discard_bank;
  logic            gram_release;

  logic            mf_wr_en;
  logic            mf_wr_bank;
  logic [9:0]      mf_wr_addr;
  logic [31:0]     mf_wr_data;
  logic            mf_done;
  logic [1:0]      mf_full;
  logic [1:0]      mf_owned;
  logic [1:0][1:0] mf_tag;
  logic [1:0][2:0] mf_stamp;
  logic            mf_core_bank;
  logic            mf_discard;
  logic            mf_discard_bank;
  logic            mf_release;

  logic [2:0]      done_stamp;
  logic            slot_ready;
  logic            slot_gram_sel;
  logic            slot_mf_sel;
  logic            slot_start;
  logic            slot_take;

  gram_input u_gram_input (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .gram_valid    (gram_valid),
    .gram_ready    (gram_ready),
    .gram_last     (gram_last),
    .gram_slot     (gram_slot),
    .gram_data     (gram_data),
    .wr_en         (gram_wr_en),
    .wr_bank       (gram_wr_bank),
    .wr_addr       (gram_wr_addr),
    .wr_data       (gram_wr_data),
    .done_stamp    (done_stamp),
    .slot_done     (gram_done),
    .framing_error (gram_framing),
    .bank_full     (gram_full),
    .bank_owned    (gram_owned),
    .bank_tag      (gram_tag),
    .bank_stamp    (gram_stamp),
    .core_bank     (gram_core_bank),
    .take          (slot_take),
    .take_bank     (slot_gram_sel),
    .discard       (gram_discard),
    .discard_bank  (gram_discard_bank),
    .release_bank  (gram_release)
  );

  mf_input u_mf_input (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .mf_valid      (mf_valid),
    .mf_ready      (mf_ready),
    .mf_last       (mf_last),
    .mf_slot       (mf_slot),
    .mf_data       (mf_data),
    .wr_en         (mf_wr_en),
    .wr_bank       (mf_wr_bank),
    .wr_addr       (mf_wr_addr),
    .wr_data       (mf_wr_data),
    .done_stamp    (done_stamp),
    .slot_done     (mf_done),
    .framing_error (mf_framing),
    .bank_full     (mf_full),
    .bank_owned    (mf_owned),
    .bank_tag      (mf_tag),
    .bank_stamp    (mf_stamp),
    .core_bank     (mf_core_bank),
    .take          (slot_take),
    .take_bank     (slot_mf_sel),
    .discard       (mf_discard),
    .discard_bank  (mf_discard_bank),
    .release_bank  (mf_release)
  );

  slot_pairing u_slot_pairing (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .gram_done         (gram_done),
    .gram_full         (gram_full),
    .gram_owned        (gram_owned),
    .gram_tag          (gram_tag),
    .gram_stamp        (gram_stamp),
    .mf_done           (mf_done),
    .mf_full           (mf_full),
    .mf_owned          (mf_owned),
    .mf_tag            (mf_tag),
    .mf_stamp          (mf_stamp),
    .done_stamp        (done_stamp),
    .slot_ready        (slot_ready),
    .slot_gram_sel     (slot_gram_sel),
    .slot_mf_sel       (slot_mf_sel),
    .slot_start        (slot_start),
    .take              (slot_take),
    .gram_discard      (gram_discard),
    .gram_discard_bank (gram_discard_bank),
    .mf_discard        (mf_discard),
    .mf_discard_bank   (mf_discard_bank),
    .slot_mismatch     (slot_mismatch)
  );

  // STREAM BANKS
  logic        gram_rd_en;
  logic [8:0]  gram_rd_addr;
  logic [31:0] gram_rd_data;
  logic        mf_en;
  logic        mf_we;
  logic [9:0]  mf_addr;
  logic [31:0] mf_wdata;
  logic [31:0] mf_rd_data;

  stream_banks u_stream_banks (
    .clk            (core_clk),
    .gram_wr_en     (gram_wr_en),
    .gram_wr_bank   (gram_wr_bank),
    .gram_wr_addr   (gram_wr_addr),
    .gram_wr_data   (gram_wr_data),
    .gram_owned     (gram_owned),
    .gram_core_bank (gram_core_bank),
    .gram_rd_en     (gram_rd_en),
    .gram_rd_addr   (gram_rd_addr),
    .gram_rd_data   (gram_rd_data),
    .mf_wr_en       (mf_wr_en),
    .mf_wr_bank     (mf_wr_bank),
    .mf_wr_addr     (mf_wr_addr),
    .mf_wr_data     (mf_wr_data),
    .mf_owned       (mf_owned),
    .mf_core_bank   (mf_core_bank),
    .mf_en          (mf_en),
    .mf_we          (mf_we),
    .mf_addr        (mf_addr),
    .mf_wdata       (mf_wdata),
    .mf_rd_data     (mf_rd_data)
  );

  // DETECTOR CORE
  detector_core #(
    .LANES (LANES)
  ) u_core (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_mmse         (cfg_mmse),
    .cfg_active       (cfg_active),
    .cfg_qam16        (cfg_qam16),
    .cfg_noise        (cfg_noise),
    .cfg_taken        (cfg_taken),
    .slot_ready       (slot_ready),
    .slot_gram_sel    (slot_gram_sel),
    .slot_mf_sel      (slot_mf_sel),
    .slot_start       (slot_start),
    .gram_release     (gram_release),
    .mf_release       (mf_release),
    .gram_rd_en       (gram_rd_en),
    .gram_rd_addr     (gram_rd_addr),
    .gram_rd_data     (gram_rd_data),
    .mf_en            (mf_en),
    .mf_we            (mf_we),
    .mf_addr          (mf_addr),
    .mf_wdata         (mf_wdata),
    .mf_rd_data       (mf_rd_data),
    .sym_valid        (sym_valid),
    .sym_last         (sym_last),
    .sym_data         (sym_data),
    .sym_ready        (sym_ready),
    .ts_done          (ts_done),
    .ts_cycles        (ts_cycles),
    .ts_factor_cycles (ts_factor_cycles),
    .ts_sat_count     (ts_sat_count),
    .ts_nonpos        (ts_nonpos),
    .busy             ()
  );

endmodule
