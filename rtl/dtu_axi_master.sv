module dtu_axi_master
  import dtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,

  input  logic [3:0]           slot_write,
  input  logic [WORD_BITS-1:0] slot_data [4],
  input  logic                 spill_write,
  input  logic                 beat_done,
  input  logic [2:0]           beat_words,
  input  logic                 beat_marker,
  input  logic                 packer_idle,
  output logic                 beat_allowed,
  output logic                 spill_allowed,
  output logic                 log_lost,

  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [47:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [511:0]         axi_wdata,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [1:0]           axi_bresp,

  input  logic                 bus_valid,
  input  logic                 bus_write,
  input  logic [13:0]          bus_addr,
  input  logic [31:0]          bus_wdata,
  output logic [31:0]          read_data,
  input  logic                 config_allowed,
  output logic                 config_refused,

  output logic                 marker_done,
  output logic [5:0]           written_words,
  output logic [5:0]           dropped_words,
  output logic                 ring_full,
  output logic                 ring_full_rise,
  output logic                 idle,

  output logic [20:0]          write_line,
  output logic [20:0]          read_line,
  output logic [20:0]          ring_size,
  output logic [20:0]          ring_mask
);

  localparam int LINE_BITS = LINE_PTR_BITS;
  localparam int ENTRY_BITS = $clog2(W_BEATS);
  localparam int POINTER_BITS = ENTRY_BITS + 1;
  localparam int BEAT_COUNT_BITS = $clog2(W_BEATS + 1);
  localparam int WORD_COUNT_BITS = $clog2(4 * W_BEATS + 1);
  localparam int SLOT_BITS = $clog2(MAX_OUTSTANDING);
  localparam int OUTSTANDING_BITS = $clog2(MAX_OUTSTANDING + 1);
  localparam int ISSUE_BEATS = W_BEATS / 2;

  // ring registers
  logic [47:12] base;
  logic [4:0] size_log2;
  logic [LINE_BITS-1:0] issue_line;
  logic [LINE_BITS-1:0] fill_line;
  logic [LINE_BITS-1:0] restart_line;
  logic [47:6] issue_address;
  logic reload;

  // beat buffer, pointers count beats modulo twice its depth
  logic [511:0] beat [W_BEATS];
  logic [W_BEATS-1:0] beat_last;
  logic [POINTER_BITS-1:0] complete_pointer;
  logic [POINTER_BITS-1:0] issue_pointer;
  logic [POINTER_BITS-1:0] address_pointer;
  logic [POINTER_BITS-1:0] send_pointer;
  logic [W_BEATS-1:0] send_select;

  // open burst, completed beats not yet issued; fill_line is issue_line plus open
  logic [BEAT_COUNT_BITS-1:0] open;
  logic [WORD_COUNT_BITS-1:0] open_words;
  logic open_marker;
  logic [3:0] quiet_cycles;

  // outstanding bursts
  logic [BEAT_COUNT_BITS-1:0] pending_lines [MAX_OUTSTANDING];
  logic [WORD_COUNT_BITS-1:0] pending_words [MAX_OUTSTANDING];
  logic [MAX_OUTSTANDING-1:0] pending_marker;
  logic [SLOT_BITS-1:0] pending_head;
  logic [SLOT_BITS-1:0] pending_tail;
  logic [OUTSTANDING_BITS-1:0] outstanding;

  logic response_valid;
  logic response_error;
  logic rearm_pending;
  logic rearm_ready;

  // response port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      response_valid <= axi_bvalid;
      response_error <= axi_bresp[1];
      axi_bready <= init_done;
    end
  end

  logic error_now;
  logic error_first;
  logic response_ok;

  assign error_now = response_valid && response_error;
  assign error_first = error_now && !log_lost;
  assign response_ok = response_valid && !response_error;

  // burst issue, from registered counts only
  logic close;
  logic issue;
  logic wraps;
  logic lost_next;

  // A burst closes at half the buffer, so that the next one fills while it is sent. The burst that
  // takes the last outstanding slot waits for the whole buffer, so that a long response latency
  // still has MAX_OUTSTANDING full bursts in flight.
  logic [BEAT_COUNT_BITS-1:0] close_beats;

  assign close_beats = (outstanding >= OUTSTANDING_BITS'(MAX_OUTSTANDING - 1))
                       ? BEAT_COUNT_BITS'(W_BEATS) : BEAT_COUNT_BITS'(ISSUE_BEATS);
  assign lost_next = log_lost || error_now;
  assign close = (open != '0)
                 && (open >= close_beats || fill_line[5:0] == 6'd0 || open_marker || quiet_cycles == 4'd15);
  assign issue = close && !lost_next && !axi_awvalid && outstanding != OUTSTANDING_BITS'(MAX_OUTSTANDING) && !reload;
  assign wraps = (fill_line & (ring_mask >> 1)) == '0;

  // state after this edge
  logic counted;
  logic [POINTER_BITS-1:0] issue_pointer_next;
  logic [POINTER_BITS-1:0] complete_pointer_next;
  logic [BEAT_COUNT_BITS-1:0] open_next;
  logic open_marker_next;
  logic [5:0] fill_offset_next;

  assign counted = beat_done && !lost_next;
  assign issue_pointer_next = issue ? complete_pointer : issue_pointer;
  assign complete_pointer_next = lost_next ? issue_pointer_next : complete_pointer + POINTER_BITS'(beat_done);
  assign open_next = lost_next ? '0 : (issue ? '0 : open) + BEAT_COUNT_BITS'(beat_done);
  assign open_marker_next = !lost_next && ((open_marker && !issue) || (beat_done && beat_marker));
  assign fill_offset_next = fill_line[5:0] + 6'(counted);

  // Ring room is computed two edges late from registered pointers. The beats counted
  // since then are taken off, and a pointer write holds the flags low until it has passed.
  logic [LINE_BITS-1:0] ring_lead;
  logic [LINE_BITS-1:0] ring_room;
  logic [1:0] counted_history;
  logic [1:0] settle;
  logic pointer_write;
  logic config_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_lead <= '0;
      ring_room <= '0;
      counted_history <= '0;
      settle <= '0;
    end else begin
      ring_lead <= (fill_line - read_line) & ring_mask;
      // a read pointer ahead of the lines in use is taken as an empty ring
      ring_room <= (ring_lead > ring_size) ? ring_size : ring_size - ring_lead;
      counted_history <= {counted_history[0], counted};
      if (pointer_write)
        settle <= 2'd2;
      else if (settle != 2'd0)
        settle <= settle - 2'd1;
    end
  end

  logic [2:0] recent;
  logic [5:0] room_at_least;
  logic ring_beat;
  logic ring_spill;

  assign recent = 3'(counted_history[0]) + 3'(counted_history[1]) + 3'(counted);

  always_comb begin
    for (int m = 0; m < 6; m++)
      room_at_least[m] = ring_room >= LINE_BITS'(m);
  end

  assign ring_beat = room_at_least[recent + 3'd1];
  assign ring_spill = room_at_least[recent + 3'd2];

  // The packer may start the entry being filled (beat) and the one after it (spill). An entry is
  // free from the edge that loads it into the output register, and the packer writes it a cycle later.
  // A beat past a 4 KB boundary may start only if the burst that ends there is sure to issue at the
  // next edge, so that the burst never takes it in.
  logic load_beat;
  logic [POINTER_BITS-1:0] used_next;
  logic boundary_issues;
  logic crossing;
  logic held;

  assign used_next = complete_pointer_next - send_pointer - POINTER_BITS'(load_beat);
  assign boundary_issues = !issue && (!axi_awvalid || axi_awready)
                           && outstanding != OUTSTANDING_BITS'(MAX_OUTSTANDING);
  assign crossing = (open_next != '0) && (fill_offset_next == 6'd0) && !boundary_issues;
  // Nothing is granted at the re-arm edge either, because a grant registered there would still follow the
  // log-lost rule and let a beat into the restarted log whatever the ring room.
  assign held = !init_done || reload || pointer_write || settle != 2'd0 || rearm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_allowed <= 1'b0;
      spill_allowed <= 1'b0;
    end else begin
      beat_allowed <= !held && used_next < POINTER_BITS'(W_BEATS)
                      && (lost_next || (!open_marker_next && !crossing && ring_beat));
      spill_allowed <= !held && used_next < POINTER_BITS'(W_BEATS - 1)
                       && (lost_next || (!open_marker_next && !crossing && fill_offset_next != 6'd63 && ring_spill));
    end
  end

  // beat buffer write
  logic [ENTRY_BITS-1:0] fill_entry;
  logic [ENTRY_BITS-1:0] spill_entry;

  assign fill_entry = complete_pointer[ENTRY_BITS-1:0];
  assign spill_entry = fill_entry + 1'b1;

  always_ff @(posedge clk) begin
    for (int e = 0; e < W_BEATS; e++) begin
      for (int k = 0; k < 4; k++)
        if (slot_write[k] && fill_entry == ENTRY_BITS'(e))
          beat[e][128*k +: 128] <= slot_data[k];
      if (spill_write && spill_entry == ENTRY_BITS'(e))
        beat[e][127:0] <= slot_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= '0;
    end else begin
      if (beat_done)
        beat_last[fill_entry] <= 1'b0;
      if (issue)
        beat_last[ENTRY_BITS'(complete_pointer - 1'b1)] <= 1'b1;
    end
  end

  // open burst
  logic drop_beat;
  logic [WORD_COUNT_BITS-1:0] beat_count;

  assign drop_beat = beat_done && lost_next;
  assign beat_count = beat_done ? WORD_COUNT_BITS'(beat_words) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_pointer <= '0;
      issue_pointer <= '0;
      open <= '0;
      open_words <= '0;
      open_marker <= 1'b0;
      quiet_cycles <= '0;
      dropped_words <= '0;
    end else begin
      complete_pointer <= complete_pointer_next;
      issue_pointer <= issue_pointer_next;
      open <= open_next;
      open_marker <= open_marker_next;

      if (lost_next)
        open_words <= '0;
      else if (issue)
        open_words <= beat_count;
      else
        open_words <= open_words + beat_count;

      if (beat_done || issue || open == '0)
        quiet_cycles <= '0;
      else if (quiet_cycles != 4'd15)
        quiet_cycles <= quiet_cycles + 4'd1;

      dropped_words <= (drop_beat ? 6'(beat_words) : 6'd0)
                       + ((error_first && !issue) ? 6'(open_words) : 6'd0);
    end
  end

  // address channel
  logic [47:6] burst_address;
  logic [ENTRY_BITS-1:0] burst_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      burst_address <= '0;
      burst_length <= '0;
      address_pointer <= '0;
    end else begin
      if (issue) begin
        axi_awvalid <= 1'b1;
        burst_address <= issue_address;
        burst_length <= ENTRY_BITS'(open - 1'b1);
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_awvalid && axi_awready)
        address_pointer <= address_pointer + POINTER_BITS'(burst_length) + 1'b1;
    end
  end

  assign axi_awaddr = {burst_address, 6'd0};
  assign axi_awlen = 8'(burst_length);

  // data channel, one-hot read select into the output register
  logic [511:0] send_data;

  assign load_beat = (!axi_wvalid || axi_wready) && (send_pointer != address_pointer);

  always_comb begin
    send_data = '0;
    for (int e = 0; e < W_BEATS; e++)
      send_data = send_data | (beat[e] & {512{send_select[e]}});
  end

  always_ff @(posedge clk) begin
    if (load_beat)
      axi_wdata <= send_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      send_pointer <= '0;
      send_select <= W_BEATS'(1);
    end else if (load_beat) begin
      axi_wvalid <= 1'b1;
      axi_wlast <= |(beat_last & send_select);
      send_pointer <= send_pointer + 1'b1;
      send_select <= {send_select[W_BEATS-2:0], send_select[W_BEATS-1]};
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end
  end

  // responses in issue order
  always_ff @(posedge clk) begin
    if (issue) begin
      pending_lines[pending_tail] <= open;
      pending_words[pending_tail] <= open_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_marker <= '0;
      pending_head <= '0;
      pending_tail <= '0;
      outstanding <= '0;
      marker_done <= 1'b0;
      written_words <= '0;
    end else begin
      if (issue) begin
        pending_marker[pending_tail] <= open_marker;
        pending_tail <= pending_tail + SLOT_BITS'(1);
      end
      if (response_valid)
        pending_head <= pending_head + SLOT_BITS'(1);
      outstanding <= outstanding + OUTSTANDING_BITS'(issue) - OUTSTANDING_BITS'(response_valid);
      marker_done <= (response_valid && pending_marker[pending_head])
                     || (error_first && !issue && open_marker)
                     || (drop_beat && beat_marker);
      written_words <= (response_ok && !log_lost) ? 6'(pending_words[pending_head]) : 6'd0;
    end
  end

  // ring pointers, log-lost state and re-arm
  assign config_write = bus_valid && bus_write
                        && (bus_addr == REGISTER_RING_BASE_LO || bus_addr == REGISTER_RING_BASE_HI
                            || bus_addr == REGISTER_RING_SIZE);
  assign pointer_write = (config_write && config_allowed)
                         || (bus_valid && bus_write && bus_addr == REGISTER_RING_RD_PTR);

  // Registered, because in discard mode nothing that it waits for can start again.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rearm_ready <= 1'b0;
    else
      rearm_ready <= rearm_pending && outstanding == '0 && !axi_awvalid && !axi_wvalid
                     && send_pointer == issue_pointer && packer_idle && !rearm_ready;
  end

  logic [4:0] size_clamped;

  assign size_clamped = (bus_wdata[4:0] < 5'(RING_SIZE_MIN)) ? 5'(RING_SIZE_MIN)
                      : (bus_wdata[4:0] > 5'(RING_SIZE_MAX)) ? 5'(RING_SIZE_MAX) : bus_wdata[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      size_log2 <= 5'(RING_SIZE_MIN);
      ring_size <= LINE_BITS'(1) << RING_SIZE_MIN;
      ring_mask <= (LINE_BITS'(1) << (RING_SIZE_MIN + 1)) - 1'b1;
      issue_line <= '0;
      fill_line <= '0;
      write_line <= '0;
      read_line <= '0;
      restart_line <= '0;
      issue_address <= '0;
      reload <= 1'b0;
      log_lost <= 1'b0;
      rearm_pending <= 1'b0;
      config_refused <= 1'b0;
    end else begin
      reload <= 1'b0;
      config_refused <= 1'b0;

      if (issue) begin
        issue_line <= fill_line;
        issue_address <= wraps ? {base, 6'd0} : issue_address + 42'(open);
      end else if (reload) begin
        issue_address <= {base, 6'd0};
      end

      // beats dropped in the log-lost state take no lines
      if (lost_next)
        fill_line <= issue_line;
      else if (counted)
        fill_line <= (fill_line + 1'b1) & ring_mask;

      if (response_ok && !log_lost)
        write_line <= (write_line + LINE_BITS'(pending_lines[pending_head])) & ring_mask;

      if (error_now)
        log_lost <= 1'b1;

      if (bus_valid && bus_write && bus_addr == REGISTER_REARM && log_lost)
        rearm_pending <= 1'b1;
      if (rearm_ready && !error_now) begin
        log_lost <= 1'b0;
        rearm_pending <= 1'b0;
        write_line <= issue_line;
        restart_line <= issue_line;
      end

      if (bus_valid && bus_write && bus_addr == REGISTER_RING_RD_PTR)
        read_line <= bus_wdata[LINE_BITS-1:0];

      if (config_write) begin
        if (config_allowed) begin
          if (bus_addr == REGISTER_RING_BASE_LO)
            base[31:12] <= bus_wdata[31:12];
          if (bus_addr == REGISTER_RING_BASE_HI)
            base[47:32] <= bus_wdata[15:0];
          if (bus_addr == REGISTER_RING_SIZE) begin
            size_log2 <= size_clamped;
            ring_size <= LINE_BITS'(1) << size_clamped;
            ring_mask <= (LINE_BITS'(1) << (size_clamped + 5'd1)) - 1'b1;
          end
          issue_line <= '0;
          fill_line <= '0;
          write_line <= '0;
          read_line <= '0;
          restart_line <= '0;
          reload <= 1'b1;
        end else begin
          config_refused <= 1'b1;
        end
      end
    end
  end

  // Status, and the edge at which RING_FULL rises. In the cycle after a reload the ring room is still taken from
  // the lead of the old pointers against the new size, so RING_FULL can rise there for one cycle, and that rise
  // is no event.
  logic room_stale;

  assign ring_full_rise = ring_room == '0 && !ring_full && !room_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_full <= 1'b0;
      room_stale <= 1'b0;
      idle <= 1'b0;
    end else begin
      ring_full <= ring_room == '0;
      room_stale <= reload;
      idle <= packer_idle && complete_pointer == send_pointer && !axi_wvalid && !axi_awvalid
              && outstanding == '0;
    end
  end

  // register reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= '0;
      if (bus_valid && !bus_write) begin
        case (bus_addr)
          REGISTER_RING_BASE_LO: read_data <= {base[31:12], 12'd0};
          REGISTER_RING_BASE_HI: read_data <= {16'd0, base[47:32]};
          REGISTER_RING_SIZE: read_data <= {27'd0, size_log2};
          REGISTER_RING_WR_PTR: read_data <= {11'd0, write_line};
          REGISTER_RING_RD_PTR: read_data <= {11'd0, read_line};
          REGISTER_RING_RESTART: read_data <= {11'd0, restart_line};
          default: read_data <= '0;
        endcase
      end
    end
  end

endmodule
