// Four-phase register front end in the reg_clk domain. A host request is held
// in registers without reset while a request flag crosses to the core, and the
// core's read data is taken only when its acknowledge flag shows it stable.
// The front end keeps a request up across a core reset: an acknowledge is
// accepted only while the core's up flag has been seen high for two cycles, so
// one that the reset cut short is ignored and the core serves the request again.
module register_front_end (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_flag,
  output logic        front_up,
  output logic        hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_data,
  input  logic        acknowledge_flag,
  input  logic        core_up,
  input  logic [31:0] read_hold
);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_REQUEST,
    FRONT_ACKNOWLEDGE
  } front_state_t;

  front_state_t front_state;
  logic         acknowledge_sync;
  logic         core_up_sync;
  logic         accept;

  sync_2ff #(.WIDTH(2)) u_core_sync (
    .clk (reg_clk),
    .d   ({core_up, acknowledge_flag}),
    .q   ({core_up_sync, acknowledge_sync})
  );

  assign accept = front_state == FRONT_REQUEST && acknowledge_sync && core_up_sync && front_up;

  // one more stage on the core's up flag, so that it is seen high for two cycles
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      front_up <= 1'b0;
    end else begin
      front_up <= core_up_sync;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      front_state <= FRONT_IDLE;
      request_flag <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (reg_req && !acknowledge_sync) begin
            request_flag <= 1'b1;
            front_state <= FRONT_REQUEST;
          end
        end
        FRONT_REQUEST: begin
          if (accept) begin
            request_flag <= 1'b0;
            reg_ack <= 1'b1;
            front_state <= FRONT_ACKNOWLEDGE;
          end
        end
        FRONT_ACKNOWLEDGE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            front_state <= FRONT_IDLE;
          end
        end
        default: begin
          request_flag <= 1'b0;
          reg_ack <= 1'b0;
          front_state <= FRONT_IDLE;
        end
      endcase
    end
  end

  // held request, no reset so that a front-end reset never moves what the core samples
  always_ff @(posedge reg_clk) begin
    if (front_state == FRONT_IDLE && reg_req && !acknowledge_sync) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else if (accept) begin
      reg_rdata <= read_hold;
    end
  end

endmodule
