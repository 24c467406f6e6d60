module dtu_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_rst_sync_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ready,
  output logic        access,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_RELEASE
  } port_state_t;

  port_state_t state;
  logic request_in;
  logic request_level;
  logic hold_we;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic ack_seen;
  logic ack_pulse;

  logic ack_level;
  logic [31:0] read_hold;
  logic request_seen;
  logic busy;

  dtu_sync u_ack_sync (
    .clk     (reg_clk),
    .data_in (ack_level),
    .data_out(ack_seen)
  );

  dtu_sync u_request_sync (
    .clk     (clk),
    .data_in (request_level),
    .data_out(request_seen)
  );

  // Each side is clocked only from a request to the end of its handshake, and in reset. The synchronizers stay
  // on the free clocks.
  logic port_clk;
  logic core_clk;

  dtu_clock_gate u_port_gate (
    .clk        (reg_clk),
    .enable     (!reg_rst_n || reg_req || request_in || state != PORT_IDLE),
    .test_enable(test_mode),
    .gated_clk  (port_clk)
  );

  dtu_clock_gate u_core_gate (
    .clk        (clk),
    .enable     (!rst_n || request_seen || access || busy || ack_level || access_done),
    .test_enable(test_mode),
    .gated_clk  (core_clk)
  );

  // register clock side
  always_ff @(posedge port_clk) begin
    if (!reg_rst_n)
      request_in <= 1'b0;
    else
      request_in <= reg_req;
  end

  // The fields are taken from the pins, which the requester holds with reg_req.
  always_ff @(posedge port_clk) begin
    if (state == PORT_IDLE && request_in && !ack_seen) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr[15:2];
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!reg_rst_n) begin
      state <= PORT_IDLE;
      request_level <= 1'b0;
      ack_pulse <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_pulse <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (request_in && !ack_seen) begin
            request_level <= 1'b1;
            state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (ack_seen) begin
            ack_pulse <= 1'b1;
            reg_rdata <= read_hold;
            request_level <= 1'b0;
            state <= PORT_RELEASE;
          end
        end
        // Leave only once the acknowledge pulse has passed too. A core reset can cut ack_seen to one cycle,
        // and request_in would then still hold the request just answered.
        default: begin
          if (!ack_seen && !ack_pulse)
            state <= PORT_IDLE;
        end
      endcase
    end
  end

  // The synchronized reset reaches these flops two edges after the pin falls, and a reset of two edges, as at
  // power-up, ends before they see it. The acknowledge is therefore held low by the synchronizer's output itself,
  // taken ahead of the shift-mode bypass so that no path runs from the pin to reg_ack, so that a flop state from
  // before the reset never shows as an acknowledge.
  assign reg_ack = ack_pulse && reg_rst_sync_n;

  // core clock side
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      busy <= 1'b0;
      ack_level <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access <= 1'b0;
      if (request_seen && !ack_level && !busy && ready) begin
        access <= 1'b1;
        busy <= 1'b1;
        access_write <= hold_we;
        access_addr <= hold_addr;
        access_wdata <= hold_wdata;
      end
      // an access whose request was withdrawn by reg_rst_n gets no acknowledge
      if (access_done) begin
        busy <= 1'b0;
        ack_level <= request_seen;
      end
      if (ack_level && !request_seen)
        ack_level <= 1'b0;
    end
  end

  // stable while the acknowledge level is high
  always_ff @(posedge core_clk) begin
    if (access_done)
      read_hold <= access_rdata;
  end

endmodule
