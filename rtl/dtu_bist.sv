module dtu_bist
  import dtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  init_done,
  input  logic                  bist_mode_pin,

  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [13:0]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic [31:0]           read_data,
  output logic                  busy,

  output logic [NUM_SLICES-1:0] bist_mode,
  output logic [NUM_SLICES-1:0] bist_en,
  output logic [NUM_SLICES-1:0] bist_we,
  output logic [5:0]            bist_addr [NUM_SLICES],
  output logic [1:0]            bist_pattern [NUM_SLICES],
  output logic [NUM_SLICES-1:0] bist_clear,
  input  logic [2:0]            bist_fail [NUM_SLICES]
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_CLEAR,
    BIST_RUN,
    BIST_SETTLE
  } bist_state_t;

  bist_state_t state;
  logic mode;
  logic started;
  logic background;
  logic [2:0] element;
  logic [5:0] row;
  logic phase;
  logic [3:0] settle;
  logic done;
  logic [BIST_MACROS-1:0] fail_in;
  logic [BIST_MACROS-1:0] fail_map;
  logic [4:0] first_fail;

  // Outside a memory test the controller is clocked only for reset and bus cycles. The mode terms keep it clocked
  // from the reset in which the pin rises until the reset in which the slices' copies have fallen again.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = !rst_n || mode || bist_mode != '0 || state != BIST_IDLE || bus_valid;

  dtu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // The mode pin changes only in reset and steers the collars through it, so it has no reset.
  always_ff @(posedge gated_clk) begin
    mode <= bist_mode_pin;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fail_in <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++)
        fail_in[3*s +: 3] <= bist_fail[s];
    end
  end

  // march c-, ten operations a row
  logic last_op_of_row;
  logic last_row;
  logic operation_write;
  logic operation_value;
  logic descending;

  assign last_op_of_row = (element == 3'd0) || (element == 3'd5) || phase;
  assign last_row = (row == 6'd63);
  assign descending = (element == 3'd3) || (element == 3'd4);

  always_comb begin
    operation_write = (element == 3'd0) || phase;
    case (element)
      3'd1, 3'd3: operation_value = phase;
      3'd2, 3'd4: operation_value = !phase;
      default: operation_value = 1'b0;
    endcase
  end

  logic start_request;

  assign start_request = bus_valid && bus_write && bus_addr == REGISTER_BIST_CONTROL && bus_wdata[0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      started <= 1'b0;
      background <= 1'b0;
      element <= '0;
      row <= '0;
      phase <= 1'b0;
      settle <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (mode && init_done && (!started || start_request)) begin
            state <= BIST_CLEAR;
            started <= 1'b1;
            done <= 1'b0;
          end
        end
        BIST_CLEAR: begin
          state <= BIST_RUN;
          background <= 1'b0;
          element <= '0;
          row <= '0;
          phase <= 1'b0;
        end
        BIST_RUN: begin
          if (last_op_of_row) begin
            phase <= 1'b0;
            row <= row + 6'd1;
            if (last_row) begin
              if (element == 3'd5) begin
                element <= '0;
                background <= !background;
                if (background) begin
                  state <= BIST_SETTLE;
                  settle <= '0;
                end
              end else begin
                element <= element + 3'd1;
              end
            end
          end else begin
            phase <= 1'b1;
          end
        end
        default: begin
          settle <= settle + 4'd1;
          if (settle == 4'd15) begin
            state <= BIST_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = state != BIST_IDLE;

  // command bus, one register per slice
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bist_en <= '0;
      bist_we <= '0;
      bist_clear <= '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        bist_addr[s] <= '0;
        bist_pattern[s] <= '0;
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        bist_en[s] <= state == BIST_RUN;
        bist_we[s] <= operation_write;
        bist_clear[s] <= state == BIST_CLEAR;
        bist_addr[s] <= descending ? ~row : row;
        bist_pattern[s] <= {operation_value, background};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < NUM_SLICES; s++)
      bist_mode[s] <= mode;
  end

  // fail map and first failing macro, taken once the last compare has settled
  logic [4:0] lowest;

  always_comb begin
    lowest = 5'd31;
    for (int i = BIST_MACROS - 1; i >= 0; i--)
      if (fail_in[i])
        lowest = 5'(i);
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fail_map <= '0;
      first_fail <= 5'd31;
    end else if (state == BIST_CLEAR) begin
      fail_map <= '0;
      first_fail <= 5'd31;
    end else if (state == BIST_SETTLE && settle == 4'd15) begin
      fail_map <= fail_in;
      first_fail <= lowest;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= '0;
      if (bus_valid && !bus_write) begin
        if (bus_addr == REGISTER_BIST_STATUS)
          read_data <= {19'd0, first_fail, 5'd0, busy, |fail_map, done};
        if (bus_addr == REGISTER_BIST_FAIL_MAP)
          read_data <= {{(32 - BIST_MACROS){1'b0}}, fail_map};
      end
    end
  end

endmodule
