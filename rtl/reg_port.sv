// Register file on the control clock with shadow configuration and sticky status.
module reg_port #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        shadow_enable,
  output logic        shadow_mmse,
  output logic [15:0] shadow_active,
  output logic [15:0] shadow_qam16,
  output logic [15:0] shadow_noise,
  output logic        commit,
  input  logic        commit_pending,

  input  logic        status_update,
  input  logic [4:0]  status_events,
  input  logic        status_core_reset,
  input  logic [15:0] status_sat_count,
  input  logic [31:0] status_slot_count,
  input  logic [31:0] status_slot_cycles,
  input  logic [31:0] status_factor_cycles
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_LANES = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_ACTIVE = 10'h003;
  localparam logic [9:0] ADDR_QAM16 = 10'h004;
  localparam logic [9:0] ADDR_NOISE = 10'h005;
  localparam logic [9:0] ADDR_COMMIT = 10'h006;
  localparam logic [9:0] ADDR_STATUS = 10'h007;
  localparam logic [9:0] ADDR_SAT_COUNT = 10'h008;
  localparam logic [9:0] ADDR_SLOT_COUNT = 10'h009;
  localparam logic [9:0] ADDR_SLOT_CYCLES = 10'h00A;
  localparam logic [9:0] ADDR_FACTOR_CYCLES = 10'h00B;

  // PORT REGISTERS
  logic        req_seen;
  logic        we_seen;
  logic [9:0]  addr_seen;                      // word address
  logic [15:0] wdata_seen;                     // no register is wider
  logic        ack_reg;
  logic        ack_done;                       // the previous edge completed a transfer
  logic [31:0] rdata_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_seen <= reg_we;
    addr_seen <= reg_addr[11:2];
    wdata_seen <= reg_wdata[15:0];
  end

  // TRANSFER CONTROL
  // The sample taken on the completing edge still shows the old transfer,
  // so it is skipped; a held request starts the next transfer one cycle on.
  logic       access;
  logic       write;

  assign access = req_seen & ~ack_reg & ~ack_done;
  assign write = access & we_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_reg <= 1'b0;
      ack_done <= 1'b0;
    end else begin
      ack_reg <= access;
      ack_done <= ack_reg;
    end
  end

  assign reg_ack = ack_reg;

  // SHADOW CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable <= 1'b0;
      shadow_mmse <= 1'b0;
      shadow_active <= 16'hFFFF;
      shadow_qam16 <= '0;
      shadow_noise <= '0;
    end else if (write) begin
      if (addr_seen == ADDR_CTRL) begin
        shadow_enable <= wdata_seen[0];
        shadow_mmse <= wdata_seen[1];
      end
      if (addr_seen == ADDR_ACTIVE) begin
        shadow_active <= wdata_seen[15:0];
      end
      if (addr_seen == ADDR_QAM16) begin
        shadow_qam16 <= wdata_seen[15:0];
      end
      if (addr_seen == ADDR_NOISE) begin
        shadow_noise <= wdata_seen[15:0];
      end
    end
  end

  assign commit = write & (addr_seen == ADDR_COMMIT) & wdata_seen[0];

  // STATUS
  // A bit that arrives in the same cycle as its write-one-to-clear stays set.
  // Bit 5 is the core reset mark of the first snapshot after a core reset.
  logic [5:0]  status_sticky;
  logic [5:0]  status_clear;
  logic [15:0] sat_count;
  logic [31:0] slot_count;
  logic [31:0] slot_cycles;
  logic [31:0] factor_cycles;

  assign status_clear = (write && addr_seen == ADDR_STATUS) ? wdata_seen[5:0] : 6'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else if (status_update) begin
      status_sticky <= (status_sticky & ~status_clear) | {status_core_reset, status_events};
    end else begin
      status_sticky <= status_sticky & ~status_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_count <= '0;
      slot_count <= '0;
      slot_cycles <= '0;
      factor_cycles <= '0;
    end else if (status_update) begin
      sat_count <= status_sat_count;
      slot_count <= status_slot_count;
      slot_cycles <= status_slot_cycles;
      factor_cycles <= status_factor_cycles;
    end
  end

  // IDENTITY
  logic [31:0] id_value;

  id_straps u_id (
    .id(id_value)
  );

  // READ DATA
  logic [31:0] read_value;
  logic [3:0]  lanes_value;

  assign lanes_value = 4'(LANES);

  always_comb begin
    case (addr_seen)
      ADDR_ID: read_value = id_value;
      ADDR_LANES: read_value = {28'b0, lanes_value};
      ADDR_CTRL: read_value = {30'b0, shadow_mmse, shadow_enable};
      ADDR_ACTIVE: read_value = {16'b0, shadow_active};
      ADDR_QAM16: read_value = {16'b0, shadow_qam16};
      ADDR_NOISE: read_value = {16'b0, shadow_noise};
      ADDR_COMMIT: read_value = {31'b0, commit_pending};
      ADDR_STATUS: read_value = {26'b0, status_sticky};
      ADDR_SAT_COUNT: read_value = {16'b0, sat_count};
      ADDR_SLOT_COUNT: read_value = slot_count;
      ADDR_SLOT_CYCLES: read_value = slot_cycles;
      ADDR_FACTOR_CYCLES: read_value = factor_cycles;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_reg <= '0;
    end else if (access) begin
      rdata_reg <= read_value;
    end
  end

  assign reg_rdata = rdata_reg;

endmodule
