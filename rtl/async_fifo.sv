// Dual-clock FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit POINTER_RESET = 1'b1
) (
  input  logic             gate_test,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_en,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  localparam logic [POINTER_BITS-1:0] FULL_DIFFERENCE = POINTER_BITS'(3) << (POINTER_BITS - 2);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0]     write_binary;
  logic [POINTER_BITS-1:0]     write_binary_next;
  logic [POINTER_BITS-1:0]     write_gray;
  logic [POINTER_BITS-1:0]     write_gray_synced;
  logic [POINTER_BITS-1:0]     write_gray_seen;
  logic [1:0]                  write_clear_hold;
  logic                        write_accept;
  logic [POINTER_BITS-1:0]     read_binary;
  logic [POINTER_BITS-1:0]     read_binary_next;
  logic [POINTER_BITS-1:0]     read_gray;
  logic [POINTER_BITS-1:0]     read_gray_synced;
  logic [POINTER_BITS-1:0]     read_gray_seen;
  logic [1:0]                  read_clear_hold;
  logic                        read_accept;

  // Write side
  assign write_accept = write_en & ~full;
  assign write_binary_next = write_binary + POINTER_BITS'(1);

  // Crossing FIFOs leave their pointers alone on a domain reset, because the other side may
  // still be sampling them; only the clear input, given once both sides are closed, zeroes them.
  if (POINTER_RESET) begin : g_write_pointer_reset
    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_binary <= '0;
        write_gray <= '0;
      end else if (write_clear) begin
        write_binary <= '0;
        write_gray <= '0;
      end else if (write_accept) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end else begin : g_write_pointer_held
    always_ff @(posedge write_clk) begin
      if (write_clear) begin
        write_binary <= '0;
        write_gray <= '0;
      end else if (write_accept) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // Storage words
  logic storage_write;

  assign storage_write = write_accept & ~write_clear;

  // A word narrower than a gate shares one gate with the rest of the array and keeps its select
  if (WIDTH >= 8) begin : g_word_gates
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
      logic word_clk;

      clock_gate u_word_clock_gate (
        .clk         (write_clk),
        .enable      (storage_write && write_binary[ADDR_BITS-1:0] == ADDR_BITS'(i)),
        .test_enable (gate_test),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        storage[i] <= write_data;
      end
    end
  end else if (WIDTH * DEPTH >= 8) begin : g_array_gate
    logic array_clk;

    clock_gate u_array_clock_gate (
      .clk         (write_clk),
      .enable      (storage_write),
      .test_enable (gate_test),
      .gated_clk   (array_clk)
    );

    always_ff @(posedge array_clk) begin
      storage[write_binary[ADDR_BITS-1:0]] <= write_data;
    end
  end else begin : g_ungated
    always_ff @(posedge write_clk) begin
      if (storage_write) begin
        storage[write_binary[ADDR_BITS-1:0]] <= write_data;
      end
    end
  end

  sync_bits #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // A clear hides the synchronized pointer for the two cycles the synchronizer needs to refill,
  // which behaves exactly as clearing both of its stages
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_clear_hold <= '0;
    end else begin
      write_clear_hold <= {write_clear_hold[0], write_clear};
    end
  end

  assign read_gray_seen = (write_clear_hold != 2'b00) ? '0 : read_gray_synced;

  // Full when the Gray pointers differ in exactly their two top bits
  assign full = (write_gray ^ read_gray_seen) == FULL_DIFFERENCE;

  // Read side
  assign read_accept = read_en & ~empty;
  assign read_binary_next = read_binary + POINTER_BITS'(1);

  if (POINTER_RESET) begin : g_read_pointer_reset
    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        read_binary <= '0;
        read_gray <= '0;
      end else if (read_clear) begin
        read_binary <= '0;
        read_gray <= '0;
      end else if (read_accept) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end else begin : g_read_pointer_held
    always_ff @(posedge read_clk) begin
      if (read_clear) begin
        read_binary <= '0;
        read_gray <= '0;
      end else if (read_accept) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  sync_bits #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_clear_hold <= '0;
    end else begin
      read_clear_hold <= {read_clear_hold[0], read_clear};
    end
  end

  assign write_gray_seen = (read_clear_hold != 2'b00) ? '0 : write_gray_synced;

  assign empty = read_gray == write_gray_seen;

  // A word is read only after its write pointer has crossed, so it has been stable for two cycles
  assign read_data = storage[read_binary[ADDR_BITS-1:0]];

endmodule
