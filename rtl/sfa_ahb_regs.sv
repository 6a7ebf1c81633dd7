// AHB-Lite slave holding the control and status registers on hclk.
module sfa_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Configuration
  output logic        ctrl_enable,
  output logic [7:0]  ctrl_mask,
  output logic [15:0] score_min,
  output logic        config_changed,
  input  logic        config_busy,

  // Status
  input  logic        compute_in_reset,
  input  logic [7:0]  tile_busy,
  input  logic        idle,
  input  logic [31:0] done_count,
  input  logic [15:0] last_id
);

  localparam logic [5:0] ADDR_CTRL       = 6'h00;
  localparam logic [5:0] ADDR_SCORE_MIN  = 6'h01;
  localparam logic [5:0] ADDR_STATUS     = 6'h02;
  localparam logic [5:0] ADDR_DONE_COUNT = 6'h03;
  localparam logic [5:0] ADDR_LAST_ID    = 6'h04;
  localparam logic [5:0] ADDR_ERROR      = 6'h05;

  typedef enum logic [2:0] {
    READY,
    DECODE,
    HOLD,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // ADDRESS PHASE

  // Every transfer gets one wait state, in which the registered address phase is decoded
  logic        start;
  logic [7:0]  address_reg;
  logic        write_reg;
  logic [2:0]  size_reg;
  logic [31:0] wdata_reg;

  assign start = hsel && htrans[1] && hready && hreadyout;

  always_ff @(posedge hclk) begin
    address_reg <= haddr;
    write_reg <= hwrite;
    size_reg <= hsize;
    wdata_reg <= hwdata;
  end

  // DECODE

  logic [5:0]  word;
  logic        mapped;
  logic        read_only;
  logic        compute_register;
  logic [2:0]  error_cause;
  logic        config_write;
  logic        hold;
  logic [31:0] read_value;
  logic [2:0]  error_flags;
  logic        commit;
  logic        commit_config;
  logic [5:0]  commit_word;

  assign word = address_reg[7:2];
  assign mapped = (address_reg[1:0] == 2'b00) && (word <= ADDR_ERROR);
  assign read_only = (word == ADDR_STATUS) || (word == ADDR_DONE_COUNT) || (word == ADDR_LAST_ID);
  assign compute_register = (word == ADDR_DONE_COUNT) || (word == ADDR_LAST_ID);

  assign error_cause[0] = !mapped;
  assign error_cause[1] = mapped && ((size_reg != 3'b010) || (write_reg && read_only));
  assign error_cause[2] = mapped && compute_register && compute_in_reset;

  assign config_write = write_reg && ((word == ADDR_CTRL) || (word == ADDR_SCORE_MIN));

  // Waiting during a compute reset would stall the bus, so the update is sent after it instead
  assign hold = (config_busy || config_changed || commit_config) && !compute_in_reset;

  always_comb begin
    case (word)
      ADDR_CTRL:       read_value = {16'd0, ctrl_mask, 7'd0, ctrl_enable};
      ADDR_SCORE_MIN:  read_value = {16'd0, score_min};
      ADDR_STATUS:     read_value = {21'd0, config_busy || config_changed || commit_config, compute_in_reset, idle, tile_busy};
      ADDR_DONE_COUNT: read_value = done_count;
      ADDR_LAST_ID:    read_value = {16'd0, last_id};
      ADDR_ERROR:      read_value = {29'd0, error_flags};
      default:         read_value = 32'd0;
    endcase
  end

  // RESPONSE

  state_t state;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      commit <= 1'b0;
      commit_config <= 1'b0;
    end else begin
      commit <= 1'b0;
      commit_config <= 1'b0;
      case (state)
        READY: begin
          if (start) begin
            state <= DECODE;
            hreadyout <= 1'b0;
          end
        end
        DECODE: begin
          if (|error_cause) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (config_write && hold) begin
            state <= HOLD;
          end else begin
            state <= READY;
            hreadyout <= 1'b1;
            commit <= write_reg;
            commit_config <= config_write;
          end
        end
        HOLD: begin
          if (!hold) begin
            state <= READY;
            hreadyout <= 1'b1;
            commit <= 1'b1;
            commit_config <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          hresp <= 1'b0;
          if (start) begin
            state <= DECODE;
            hreadyout <= 1'b0;
          end else begin
            state <= READY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DECODE) begin
      commit_word <= word;
      hrdata <= read_value;
    end
  end

  // REGISTERS

  // Write data is taken in the last data-phase cycle from the port register
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b1;
      ctrl_mask <= 8'hFF;
      score_min <= 16'h8000;
      error_flags <= 3'd0;
      config_changed <= 1'b0;
    end else begin
      config_changed <= commit_config;
      if (state == DECODE) begin
        error_flags <= error_flags | error_cause;
      end else if (commit && commit_word == ADDR_ERROR) begin
        error_flags <= error_flags & ~wdata_reg[2:0];
      end
      if (commit && commit_word == ADDR_CTRL) begin
        ctrl_enable <= wdata_reg[0];
        ctrl_mask <= wdata_reg[15:8];
      end
      if (commit && commit_word == ADDR_SCORE_MIN) begin
        score_min <= wdata_reg[15:0];
      end
    end
  end

endmodule
