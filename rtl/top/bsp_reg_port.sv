// Asynchronous four-phase register port
//
// The request passes a two-flop synchronizer. Address, write flag and data are stable from 2 ns
// before reg_req until reg_ack, so we take them into registers when the synchronized request
// starts an access, hand the access to the register file and load reg_rdata once it completes.
// Ack rises a cycle after reg_rdata is loaded, so that the data has settled at the pins before it.
// Ack falls after the host drops its request, and it is held low throughout a core reset.
module bsp_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    LOADED,
    ACK
  } state_t;

  state_t state;
  logic   request;
  logic   ack;

  bsp_sync u_request_sync (
    .clk      (clk),
    .data_in  (reg_req),
    .data_out (request)
  );

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= IDLE;
      access <= 1'b0;
      ack    <= 1'b0;
    end else begin
      access <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            access <= 1'b1;
            state  <= WAIT;
          end
        end
        WAIT: begin
          if (access_done) begin
            state <= LOADED;
          end
        end
        LOADED: begin
          ack   <= 1'b1;
          state <= ACK;
        end
        default: begin
          if (!request) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Access fields
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && access_done) begin
      reg_rdata <= access_rdata;
    end
  end

  // The synchronized reset asserts without a clock, so ack falls at once when rst_n is asserted
  assign reg_ack = ack & rst_n;

endmodule
