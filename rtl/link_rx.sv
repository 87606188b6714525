// West link receiver
//
// Bytes from the west input register are corrected and framed, and a packet's byte 0 is looked up
// in the route table while the rest of its header follows through a three-stage delay line. When
// byte 0 reaches the end of the line the whole header has been decoded, so the packet's fate
// (east, local or drop) is settled before any of it leaves. East bytes go to link_tx through an
// output register, and local bytes are packed into words in a receive-buffer slot.

module link_rx
  import tsu_pkg::*;
  import secded_pkg::*;
(
  input  logic        clk,
  // The SRAM pins take the reset synchronously, every other register asynchronously
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        test_mode,
  input  logic        gate_test,

  input  logic [7:0]  lrx_data,
  input  logic [4:0]  lrx_check,
  input  logic        lrx_valid,
  input  logic        lrx_start,

  output logic        link_enable,

  output logic        pass_valid,
  output logic        pass_start,
  output logic        pass_poison,
  output logic [7:0]  pass_data,
  output logic [7:0]  pass_priority,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  // Route entries and LINK_CONTROL use the low half
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  output logic        free_read,
  input  logic [4:0]  free_slot,
  input  logic        free_empty,
  output logic        desc_write,
  output logic [15:0] desc,
  input  logic        desc_full,

  input  logic        crossing_open,
  input  logic        crossing_close,
  output logic        crossing_busy,

  output logic        buffer_access,
  output logic [8:0]  buffer_addr,
  output logic [31:0] buffer_wdata
);

  localparam logic [1:0] ACTION_EAST = 2'd1;
  localparam logic [1:0] ACTION_LOCAL = 2'd2;

  localparam logic [1:0] FATE_DROP = 2'd0;
  localparam logic [1:0] FATE_EAST = 2'd1;
  localparam logic [1:0] FATE_LOCAL = 2'd2;

  // West input register
  logic [7:0] in_data;
  logic [4:0] in_check;
  logic       in_valid;
  logic       in_start;

  // The input register feeds the route table's address pins, so its framing bits are reset
  // synchronously and its data not at all
  always_ff @(posedge clk) begin
    in_data <= lrx_data;
    in_check <= lrx_check;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= lrx_valid;
      in_start <= lrx_start;
    end
  end

  // Correction
  logic [7:0] decoded_data;
  logic       decoded_corrected;
  logic       decoded_poison;

  assign {decoded_poison, decoded_corrected, decoded_data} = secded_decode(in_data, in_check);

  // Framing
  logic       frame_active;
  logic [5:0] frame_index;
  logic       frame_long;
  logic       byte_begin;
  logic       byte_continue;
  logic       byte_valid;
  logic       byte_cut;
  logic [5:0] byte_index;
  logic       byte_last;

  assign byte_begin = in_valid & in_start & link_enable;
  assign byte_continue = in_valid & ~in_start & link_enable & frame_active;
  assign byte_valid = byte_begin | byte_continue;
  assign byte_cut = frame_active & ~byte_continue;
  assign byte_index = byte_begin ? 6'd0 : frame_index;
  assign byte_last = byte_valid & ((byte_index == 6'd63) | (byte_index == 6'd15 & ~frame_long));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_index <= '0;
      frame_long <= 1'b0;
    end else begin
      frame_active <= byte_valid & ~byte_last;
      if (byte_valid) begin
        frame_index <= byte_index + 6'd1;
      end
      if (byte_valid && byte_index == 6'd3) begin
        frame_long <= decoded_data[7];
      end
    end
  end

  // Header delay line
  logic       line1_valid;
  logic       line1_start;
  logic       line1_cut;
  logic       line1_last;
  logic [5:0] line1_index;
  logic [7:0] line1_data;
  logic       line1_poison;
  logic       line2_valid;
  logic       line2_start;
  logic       line2_cut;
  logic       line2_last;
  logic [5:0] line2_index;
  logic [7:0] line2_data;
  logic       line2_poison;
  logic       line3_valid;
  logic       line3_start;
  logic       line3_last;
  logic [5:0] line3_index;
  logic [7:0] line3_data;
  logic       line3_poison;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line1_valid <= 1'b0;
      line1_start <= 1'b0;
      line1_cut <= 1'b0;
      line1_last <= 1'b0;
      line2_valid <= 1'b0;
      line2_start <= 1'b0;
      line2_cut <= 1'b0;
      line2_last <= 1'b0;
      line3_valid <= 1'b0;
      line3_start <= 1'b0;
      line3_last <= 1'b0;
    end else begin
      line1_valid <= byte_valid;
      line1_start <= byte_begin;
      line1_cut <= byte_cut;
      line1_last <= byte_last;
      line2_valid <= line1_valid;
      line2_start <= line1_start;
      line2_cut <= line1_cut;
      line2_last <= line1_last;
      line3_valid <= line2_valid;
      line3_start <= line2_start;
      line3_last <= line2_last;
    end
  end

  always_ff @(posedge clk) begin
    line1_index <= byte_index;
    line1_data <= decoded_data;
    line1_poison <= decoded_poison;
    line2_index <= line1_index;
    line2_data <= line1_data;
    line2_poison <= line1_poison;
    line3_index <= line2_index;
    line3_data <= line2_data;
    line3_poison <= line2_poison;
  end

  // Route table
  logic        lookup;
  logic        route_pending;
  logic        route_go;
  logic        route_access;
  logic        route_write;
  logic [7:0]  route_addr;
  logic [15:0] route_rdata;

  assign lookup = byte_begin;
  assign route_go = route_pending & ~lookup;
  assign route_access = lookup | route_go;
  assign route_write = route_go & cfg_write;
  assign route_addr = lookup ? decoded_data : cfg_addr[7:0];

  sram_route u_route_table (
    .clk          (clk),
    .test_mode    (test_mode),
    .gate_test    (gate_test),
    .clock_enable (rst_n),
    .access       (route_access),
    .write        (route_write),
    .addr         (route_addr),
    .wdata        (cfg_wdata[15:0]),
    .rdata        (route_rdata)
  );

  // Route entry of the packet whose byte 0 enters line 3
  logic [1:0] route_action;
  logic       route_replace;
  logic [7:0] route_priority;
  logic       route_entry_clk;

  clock_gate u_route_entry_clock_gate (
    .clk         (clk),
    .enable      (line2_start),
    .test_enable (gate_test),
    .gated_clk   (route_entry_clk)
  );

  always_ff @(posedge route_entry_clk) begin
    route_action <= route_rdata[1:0];
    route_replace <= route_rdata[2];
    route_priority <= route_rdata[15:8];
  end

  // Header check, with byte 0 in line 3 and byte 3 in the input register
  logic       header_check;
  logic       header_byte1;
  logic       header_byte2;
  logic       header_byte3;
  logic       header_poison;
  logic       header_clean;
  logic [7:0] header_priority;
  logic       local_room;
  logic       local_refused;
  logic [1:0] header_fate;
  logic [1:0] packet_fate;
  logic [1:0] byte_fate;

  assign header_check = line3_valid & line3_start;
  assign header_byte1 = line2_valid & ~line2_start;
  assign header_byte2 = header_byte1 & line1_valid & ~line1_start;
  assign header_byte3 = header_byte2 & byte_continue;
  assign header_poison = line3_poison
                       | (header_byte1 & line2_poison)
                       | (header_byte2 & line1_poison)
                       | (header_byte3 & decoded_poison);
  assign header_clean = header_byte3 & ~header_poison;
  assign header_priority = route_replace ? route_priority : line2_data;

  // No node has more than 24 channel ends, and the descriptor holds only five bits of the number
  assign local_room = crossing_open && !free_empty && !desc_full && line1_data < 8'(MAX_CHANENDS);

  always_comb begin
    header_fate = FATE_DROP;
    local_refused = 1'b0;
    if (header_clean) begin
      if (route_action == ACTION_EAST) begin
        header_fate = FATE_EAST;
      end else if (route_action == ACTION_LOCAL) begin
        if (local_room) begin
          header_fate = FATE_LOCAL;
        end else begin
          local_refused = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_fate <= FATE_DROP;
    end else if (header_check) begin
      packet_fate <= header_fate;
    end
  end

  assign byte_fate = header_check ? header_fate : packet_fate;

  // Byte leaving line 3, with the replacement priority in byte 1
  logic [7:0] out_data;

  assign out_data = (line3_index == 6'd1 && route_replace) ? route_priority : line3_data;

  // Pass-through output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= line3_valid & (byte_fate == FATE_EAST);
    end
  end

  always_ff @(posedge clk) begin
    pass_start <= line3_start;
    pass_poison <= line3_poison;
    pass_data <= out_data;
    pass_priority <= header_priority;
  end

  // Local packet
  logic        local_active;
  logic        local_closed;
  logic [4:0]  local_slot;
  logic [4:0]  local_chanend;
  logic [3:0]  local_words;
  logic        local_poison;
  logic        local_byte;
  logic        local_end;
  logic        local_aborted;
  logic        word_write;
  logic [23:0] word_low;
  logic        local_clk;
  logic        word_clk;

  assign free_read = header_check & (header_fate == FATE_LOCAL);
  assign local_byte = line3_valid & (byte_fate == FATE_LOCAL) & (header_check | (local_active & ~local_closed));

  // A packet ends at its last byte, or early when the slot behind its last byte carries the cut
  assign local_aborted = local_active & line2_cut & line3_valid;
  assign local_end = local_active & ((line3_valid & line3_last) | local_aborted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_active <= 1'b0;
      local_closed <= 1'b0;
      local_poison <= 1'b0;
    end else begin
      if (free_read) begin
        local_active <= 1'b1;
        local_closed <= 1'b0;
        local_poison <= 1'b0;
      end else begin
        if (local_end) begin
          local_active <= 1'b0;
        end
        if (crossing_close && local_active) begin
          local_closed <= 1'b1;
        end
        if (local_byte && line3_poison) begin
          local_poison <= 1'b1;
        end
      end
    end
  end

  clock_gate u_local_clock_gate (
    .clk         (clk),
    .enable      (free_read),
    .test_enable (gate_test),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_slot <= free_slot;
    local_chanend <= line1_data[4:0];
    local_words <= (!decoded_data[7] && decoded_data[3:2] != 2'd0) ? 4'd3 : decoded_data[3:0];
  end

  assign crossing_busy = local_active;

  // The descriptor goes out one cycle after the last word's write has reached the SRAM pins,
  // so the word is written before the descriptor's pointer starts to cross
  logic        desc_pending;
  logic [15:0] desc_held;
  logic        desc_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_pending <= 1'b0;
    end else begin
      desc_pending <= local_end & ~local_closed & crossing_open;
    end
  end

  clock_gate u_desc_clock_gate (
    .clk         (clk),
    .enable      (local_end),
    .test_enable (gate_test),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_held <= {local_aborted, local_poison | (line3_valid & line3_poison), local_words,
                  local_chanend, local_slot};
  end

  assign desc_write = desc_pending & crossing_open;
  assign desc = desc_held;

  // Words into the receive buffer
  assign word_write = local_byte & (line3_index[1:0] == 2'd3) & ~crossing_close;

  // One gate per byte lane; the fourth byte goes straight to the buffer pins
  for (genvar i = 0; i < 3; i++) begin : g_word_byte
    logic byte_clk;

    clock_gate u_byte_clock_gate (
      .clk         (clk),
      .enable      (local_byte && line3_index[1:0] == 2'(i)),
      .test_enable (gate_test),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      word_low[8*i +: 8] <= out_data;
    end
  end

  // Registers at the buffer pins are reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_access <= 1'b0;
    end else begin
      buffer_access <= word_write;
    end
  end

  clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (word_write),
    .test_enable (gate_test),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    buffer_addr <= {local_slot, line3_index[5:2]};
    buffer_wdata <= {out_data, word_low};
  end

  // Counters
  logic        drop_event;
  logic        desc_lost;
  logic        drop_deferred;
  logic [15:0] drop_count;

  // A local packet is counted once, when it is refused at its header, when the core side closes
  // the crossing before its end, when it ends with the crossing not open, or when its descriptor
  // finds the crossing not open. No local packet is active in a header-check cycle, because the
  // packet before a header has ended by then. A lost descriptor can fall in the cycle of a refused
  // header that follows it directly, and is then counted one cycle later.
  assign desc_lost = desc_pending & ~crossing_open;
  assign drop_event = (header_check & local_refused)
                    | (crossing_close & local_active & ~local_closed)
                    | (local_end & ~local_closed & ~crossing_open)
                    | desc_lost
                    | drop_deferred;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_deferred <= 1'b0;
    end else begin
      drop_deferred <= header_check & local_refused & desc_lost;
    end
  end

  logic [15:0] corrected_count;
  logic [15:0] header_error_count;
  logic        drop_clk;
  logic        corrected_clk;
  logic        header_error_clk;

  // Each counter is clocked only to count up, and stops at all ones. Its gate is also open in
  // reset, because simulation applies an asynchronous reset only on a falling edge of rst_n, and
  // the domain can start in reset without one.
  clock_gate u_drop_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (drop_event && drop_count != 16'hFFFF)),
    .test_enable (gate_test),
    .gated_clk   (drop_clk)
  );

  clock_gate u_corrected_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (byte_valid && decoded_corrected && corrected_count != 16'hFFFF)),
    .test_enable (gate_test),
    .gated_clk   (corrected_clk)
  );

  clock_gate u_header_error_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (header_check && header_poison && header_error_count != 16'hFFFF)),
    .test_enable (gate_test),
    .gated_clk   (header_error_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge corrected_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= '0;
    end else begin
      corrected_count <= corrected_count + 16'd1;
    end
  end

  always_ff @(posedge header_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_error_count <= '0;
    end else begin
      header_error_count <= header_error_count + 16'd1;
    end
  end

  // Register-port link bus
  logic       address_route;
  logic       route_read_issued;
  logic       route_read_landed;

  assign address_route = cfg_addr[15:8] == CFG_ROUTE_BASE[15:8];

  // The route request drives the table's enable, so it is reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_pending <= 1'b0;
    end else if (cfg_valid && address_route) begin
      route_pending <= 1'b1;
    end else if (!lookup) begin
      route_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_read_issued <= 1'b0;
      route_read_landed <= 1'b0;
    end else begin
      route_read_issued <= route_go & ~cfg_write;
      route_read_landed <= route_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= 1'b0;
    end else if (cfg_valid && cfg_write && cfg_addr == CFG_LINK_CONTROL) begin
      link_enable <= cfg_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
      if (route_read_landed) begin
        cfg_done <= 1'b1;
        cfg_rdata <= {16'd0, route_rdata};
      end else if (route_go && cfg_write) begin
        cfg_done <= 1'b1;
      end else if (cfg_valid && !address_route) begin
        cfg_done <= 1'b1;
        if (!cfg_write) begin
          case (cfg_addr)
            CFG_LINK_CONTROL: cfg_rdata <= {31'd0, link_enable};
            CFG_LINK_DROPS:   cfg_rdata <= {16'd0, drop_count};
            CFG_LINK_ERRORS:  cfg_rdata <= {header_error_count, corrected_count};
            default:          cfg_rdata <= '0;
          endcase
        end
      end
    end
  end

endmodule
