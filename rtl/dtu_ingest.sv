module dtu_ingest
  import dtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  init_done,
  input  logic                  bist_mode,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [ADDR_BITS-1:0]  wr_addr,
  input  logic [LEN_BITS-1:0]   wr_len,
  input  logic [FUNC_BITS-1:0]  wr_func,

  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [13:0]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic [31:0]           read_data,

  input  logic                  harvest_start,
  output logic                  epoch,
  output logic                  track_en,

  output logic [1:0]            lane_valid,
  output logic [SLICE_BITS-1:0] lane_slice [2],
  output record_t               lane_record [2],
  input  logic [NUM_SLICES-1:0] released,

  output logic                  count_write,
  output logic                  count_dropped
);

  logic [255:0] func_mask;

  logic [1:0] entry_valid;
  logic [ADDR_BITS-1:0] entry_addr [2];
  logic [LEN_BITS-1:0] entry_len [2];
  logic [FUNC_BITS-1:0] entry_func [2];
  logic [1:0] entry_epoch;
  logic [1:0] entry_checked;
  logic [1:0] entry_tracked;
  logic drain;

  logic accept;
  logic pop;
  logic marker_push;
  logic [1:0] passes;
  logic [1:0] count;
  logic [1:0] count_next;
  logic drain_next;

  assign accept = wr_valid && wr_ready;
  assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign marker_push = drain && (count == 2'd0);

  // filter with the mask in force at acceptance
  always_comb begin
    for (int i = 0; i < 2; i++)
      passes[i] = track_en && func_mask[entry_func[i]];
  end

  // entry 0 is the head
  logic head_tracked;

  assign head_tracked = (entry_checked[0] ? entry_tracked[0] : passes[0]) && (entry_len[0] != '0);

  // page split
  logic [LEN_BITS-1:0] length;
  logic [12:0] end_sum;
  logic crosses;
  logic [HPN_BITS-1:0] hpn_first;
  logic [HPN_BITS-1:0] hpn_next;
  logic [HPN_BITS-1:0] hpn_second;
  logic [PAGE_BITS-1:0] page_first;
  logic [PAGE_BITS-1:0] page_second;
  logic [SLICE_BITS-1:0] slice_first;
  logic [SLICE_BITS-1:0] slice_next;
  logic [SLICE_BITS-1:0] slice_second;

  assign length = (entry_len[0] > LEN_BITS'(4096)) ? LEN_BITS'(4096) : entry_len[0];
  assign end_sum = {1'b0, entry_addr[0][11:0]} + length;
  assign crosses = end_sum > 13'd4096;
  assign hpn_first = entry_addr[0][47:21];
  assign page_first = entry_addr[0][20:12];
  assign hpn_next = hpn_first + 1'b1;
  assign hpn_second = (page_first == '1) ? hpn_next : hpn_first;
  assign page_second = page_first + 1'b1;
  assign slice_first = slice_of(hpn_first);
  assign slice_next = slice_of(hpn_next);
  assign slice_second = (page_first == '1) ? slice_next : slice_first;

  // queue space, one entry kept for a marker
  logic [NUM_SLICES-1:0] room_one;
  logic [NUM_SLICES-1:0] room_two;
  logic space;

  always_comb begin
    if (!head_tracked)
      space = 1'b1;
    else if (!crosses)
      space = room_one[slice_first];
    else if (slice_first == slice_second)
      space = room_two[slice_first];
    else
      space = room_one[slice_first] && room_one[slice_second];
  end

  assign pop = entry_valid[0] && space;

  // The lanes are registered here, so the wire to the columns starts at a flop.
  logic first_out;
  logic second_out;

  assign first_out = pop && head_tracked;
  assign second_out = first_out && crosses;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= {second_out, first_out || marker_push};
  end

  // a lane's record is read only with its valid bit
  always_ff @(posedge clk) begin
    if (first_out || marker_push) begin
      lane_slice[0] <= slice_first;
      lane_record[0].marker <= marker_push;
      lane_record[0].epoch <= marker_push ? !epoch : entry_epoch[0];
      lane_record[0].hpn <= marker_push ? '0 : hpn_first;
      lane_record[0].page <= marker_push ? '0 : page_first;
    end
    if (second_out) begin
      lane_slice[1] <= slice_second;
      lane_record[1] <= '{marker: 1'b0, epoch: entry_epoch[0], hpn: hpn_second, page: page_second};
    end
  end

  // Free entries per queue, less the records already sent toward it. A freed entry is
  // counted back only after a register at each end, so the count is low by a few cycles.
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [FREE_BITS-1:0] free_count [NUM_SLICES];
  logic [NUM_SLICES-1:0] returned;
  logic [NUM_SLICES-1:0] take_one;
  logic [NUM_SLICES-1:0] take_two;

  // Queue room is clocked only while the skid buffer holds a record, a marker goes out or an entry comes back.
  // Without these, each flag would be computed again from an unchanged count. The head's valid bit stands for
  // the pop, which arrives too late for a gate.
  logic room_clk;

  dtu_clock_gate u_room_gate (
    .clk        (clk),
    .enable     (!rst_n || entry_valid[0] || marker_push || released != '0 || returned != '0),
    .test_enable(test_mode),
    .gated_clk  (room_clk)
  );

  // the pop decision arrives last and only selects between values from registers
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic first_here;
      logic second_here;
      first_here = head_tracked && slice_first == SLICE_BITS'(s);
      second_here = head_tracked && crosses && slice_second == SLICE_BITS'(s);
      take_one[s] = marker_push || (pop && (first_here != second_here));
      take_two[s] = pop && first_here && second_here;
    end
  end

  always_ff @(posedge room_clk) begin
    if (!rst_n) begin
      returned <= '0;
      room_one <= '0;
      room_two <= '0;
      for (int s = 0; s < NUM_SLICES; s++)
        free_count[s] <= FREE_BITS'(QUEUE_DEPTH);
    end else begin
      returned <= released;
      for (int s = 0; s < NUM_SLICES; s++) begin
        logic [FREE_BITS-1:0] refill;
        refill = free_count[s] + FREE_BITS'(returned[s]);
        if (take_two[s]) begin
          free_count[s] <= refill - FREE_BITS'(2);
          room_one[s] <= refill >= FREE_BITS'(4);
          room_two[s] <= refill >= FREE_BITS'(5);
        end else if (take_one[s]) begin
          free_count[s] <= refill - FREE_BITS'(1);
          room_one[s] <= refill >= FREE_BITS'(3);
          room_two[s] <= refill >= FREE_BITS'(4);
        end else begin
          free_count[s] <= refill;
          room_one[s] <= refill >= FREE_BITS'(2);
          room_two[s] <= refill >= FREE_BITS'(3);
        end
      end
    end
  end

  // skid buffer
  logic shift;
  logic load_head;
  logic load_second;

  assign shift = pop && entry_valid[1];
  assign load_head = accept && (!entry_valid[0] || (pop && !entry_valid[1]));
  assign load_second = accept && !load_head;

  always_ff @(posedge clk) begin
    if (shift) begin
      entry_addr[0] <= entry_addr[1];
      entry_len[0] <= entry_len[1];
      entry_func[0] <= entry_func[1];
    end else if (load_head) begin
      entry_addr[0] <= wr_addr;
      entry_len[0] <= wr_len;
      entry_func[0] <= wr_func;
    end
    if (load_second) begin
      entry_addr[1] <= wr_addr;
      entry_len[1] <= wr_len;
      entry_func[1] <= wr_func;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_epoch <= '0;
      entry_checked <= '0;
      entry_tracked <= '0;
    end else begin
      entry_valid[0] <= load_head || shift || (entry_valid[0] && !pop);
      entry_valid[1] <= load_second || (entry_valid[1] && !pop);

      if (shift) begin
        entry_epoch[0] <= entry_epoch[1];
        entry_checked[0] <= 1'b1;
        entry_tracked[0] <= entry_checked[1] ? entry_tracked[1] : passes[1];
      end else if (load_head) begin
        entry_epoch[0] <= epoch;
        entry_checked[0] <= 1'b0;
      end else if (entry_valid[0] && !entry_checked[0]) begin
        entry_checked[0] <= 1'b1;
        entry_tracked[0] <= passes[0];
      end

      if (load_second) begin
        entry_epoch[1] <= epoch;
        entry_checked[1] <= 1'b0;
      end else if (entry_valid[1] && !entry_checked[1]) begin
        entry_checked[1] <= 1'b1;
        entry_tracked[1] <= passes[1];
      end
    end
  end

  // ready is the registered not-full
  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign drain_next = (drain && !marker_push) || harvest_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_ready <= 1'b0;
    else
      wr_ready <= init_done && !bist_mode && !drain_next && (count_next != 2'd2);
  end

  // harvest drain and epoch flip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
      epoch <= 1'b0;
    end else begin
      drain <= drain_next;
      if (marker_push)
        epoch <= !epoch;
    end
  end

  // Control, mask and read data change only on a bus cycle or in reset, so they share a gate. The read data is
  // loaded on every bus cycle and holds between them, because it is sampled only the cycle after a read.
  logic bus_clk;

  dtu_clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (!rst_n || bus_valid),
    .test_enable(test_mode),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      track_en <= 1'b0;
      func_mask <= '0;
    end else if (bus_valid && bus_write) begin
      if (bus_addr == REGISTER_CONTROL)
        track_en <= bus_wdata[0];
      for (int k = 0; k < 8; k++)
        if (bus_addr == REGISTER_FUNC_MASK0 + 14'(k))
          func_mask[32*k +: 32] <= bus_wdata;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= '0;
      if (bus_valid && !bus_write) begin
        if (bus_addr == REGISTER_CONTROL)
          read_data <= {31'd0, track_en};
        for (int k = 0; k < 8; k++)
          if (bus_addr == REGISTER_FUNC_MASK0 + 14'(k))
            read_data <= func_mask[32*k +: 32];
      end
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_write <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      count_write <= accept;
      count_dropped <= pop && !head_tracked;
    end
  end

endmodule
