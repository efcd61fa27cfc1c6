// Sample crossing from smp_clk into the core clock, eight words deep with Gray pointers.
module trk_sample_fifo (
  // WRITE SIDE
  input  logic        smp_clk,          // smp_clk_root
  input  logic        fifo_wr_rst_n,    // pointer, storage, read-pointer synchronizer
  input  logic        smp_fe_rst_n,     // write control
  input  logic        scan_mode,
  input  logic        smp_valid_sync,
  input  logic        smp_standby,
  input  logic        settle_restart,
  input  logic        test_pattern,
  input  logic        cic_valid,
  input  logic [63:0] cic_word,         // {test_i, test_q, ref_i, ref_q}

  // READ SIDE
  input  logic        core_clk,         // core_clk_gated
  input  logic        core_rst_n,       // core_rst_sync_n
  input  logic        fifo_rd_rst_n,
  output logic        sample_valid,
  output logic [64:0] sample_word       // {gap, test_i, test_q, ref_i, ref_q}
);

  localparam int unsigned DEPTH = 8;
  localparam int unsigned SLICE_WIDTH = 22;   // word bits behind one gate, the last slice has 21

  // write control
  logic [1:0]  settle_count;            // CIC outputs still to discard
  logic        gap_pending;
  logic [14:0] sequence_low;
  logic [14:0] sequence_high;
  logic        sequence_carry;          // the lower half wrapped, the upper half counts next
  logic        settled;
  logic        stream_break;
  logic        write_open;
  logic        push;
  logic [63:0] push_data;
  logic [64:0] push_word;

  // write pointer and storage
  logic [64:0] storage [DEPTH];
  logic [3:0]  write_binary;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_sync;
  logic        core_alive;
  logic        full;

  // read side
  logic [3:0]  read_binary;
  logic [3:0]  read_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_sync;
  logic        read_alive;
  logic        empty;
  logic        read_valid;
  logic [64:0] read_word;

  // clock gates
  logic        sequence_low_load;
  logic        sequence_low_clk;
  logic        sequence_high_load;
  logic        sequence_high_clk;
  logic        write_pointer_load;
  logic        write_pointer_clk;
  logic [DEPTH-1:0] storage_load;
  logic        read_load;
  logic [2:0]  read_clk;

  // SETTLING AND SEQUENCE
  // An output that meets a restart pulse is discarded as well, because it was built
  // from the old configuration.
  assign settled = cic_valid & ~settle_restart & (settle_count == 2'd0);

  always_ff @(posedge smp_clk or negedge smp_fe_rst_n) begin
    if (!smp_fe_rst_n) begin
      settle_count <= 2'd2;
    end else if (settle_restart) begin
      settle_count <= 2'd2;
    end else if (cic_valid && (settle_count != 2'd0)) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // The upper half counts one cycle after the lower half wraps. Settled outputs are at least
  // a decimation period apart, so both halves agree again long before the next one is pushed.
  always_ff @(posedge smp_clk or negedge smp_fe_rst_n) begin
    if (!smp_fe_rst_n) begin
      sequence_carry <= 1'b0;
    end else begin
      sequence_carry <= settled & (&sequence_low);
    end
  end

  assign sequence_low_load = settled;
  assign sequence_high_load = sequence_carry;

  trk_clock_gate u_sequence_low_gate (
    .clk         (smp_clk),
    .enable      (sequence_low_load),
    .test_enable (scan_mode),
    .gclk        (sequence_low_clk)
  );

  trk_clock_gate u_sequence_high_gate (
    .clk         (smp_clk),
    .enable      (sequence_high_load),
    .test_enable (scan_mode),
    .gclk        (sequence_high_clk)
  );

  always_ff @(posedge sequence_low_clk or negedge smp_fe_rst_n) begin
    if (!smp_fe_rst_n) begin
      sequence_low <= '0;
    end else begin
      if (settled) begin
        sequence_low <= sequence_low + 15'd1;
      end
    end
  end

  always_ff @(posedge sequence_high_clk or negedge smp_fe_rst_n) begin
    if (!smp_fe_rst_n) begin
      sequence_high <= '0;
    end else begin
      if (sequence_carry) begin
        sequence_high <= sequence_high + 15'd1;
      end
    end
  end

  // WRITE CONTROL
  // smp_valid_sync falls well before the band-change clear arrives, so push is already
  // held low when the clear changes the write control under the pointer flops.
  assign stream_break = ~smp_valid_sync | smp_standby | ~core_alive;
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_open = ~stream_break & ~full;
  assign push = settled & write_open;

  // A break (standby, band change, read side in reset) marks a gap even when no output
  // was lost in it, because the core restarts its frame or point there.
  always_ff @(posedge smp_clk or negedge smp_fe_rst_n) begin
    if (!smp_fe_rst_n) begin
      gap_pending <= 1'b1;
    end else if (push) begin
      gap_pending <= 1'b0;
    end else if (cic_valid || stream_break) begin
      gap_pending <= 1'b1;
    end
  end

  always_comb begin
    if (test_pattern) begin
      push_data = {1'b0, sequence_low, 1'b0, sequence_high, 16'd1, 16'd0};
    end else begin
      push_data = cic_word;
    end
  end

  assign push_word = {gap_pending, push_data};

  // WRITE POINTER AND STORAGE
  assign write_next = write_binary + 4'd1;
  assign write_pointer_load = push;

  trk_clock_gate u_write_pointer_gate (
    .clk         (smp_clk),
    .enable      (write_pointer_load),
    .test_enable (scan_mode),
    .gclk        (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Each entry has three gates of its own, which open only for a push into that entry.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
    assign storage_load[entry] = push && (write_binary[2:0] == 3'(entry));

    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      localparam int unsigned LOW = SLICE_WIDTH * slice;
      localparam int unsigned HIGH = (slice == 2) ? 64 : LOW + SLICE_WIDTH - 1;

      logic            storage_clk;
      logic [HIGH:LOW] storage_slice;

      trk_clock_gate u_storage_gate (
        .clk         (smp_clk),
        .enable      (storage_load[entry]),
        .test_enable (scan_mode),
        .gclk        (storage_clk)
      );

      always_ff @(posedge storage_clk or negedge fifo_wr_rst_n) begin
        if (!fifo_wr_rst_n) begin
          storage_slice <= '0;
        end else if (push) begin
          if (write_binary[2:0] == 3'(entry)) begin
            storage_slice <= push_word[HIGH:LOW];
          end
        end
      end

      assign storage[entry][HIGH:LOW] = storage_slice;
    end
  end

  // Each pointer crosses as one four-bit synchronizer instance (one chain per bit).
  trk_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (smp_clk),
    .rst_n (fifo_wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  trk_sync u_core_alive_sync (
    .clk   (smp_clk),
    .rst_n (fifo_wr_rst_n),
    .d     (read_alive),
    .q     (core_alive)
  );

  // READ SIDE
  trk_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (fifo_rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty = (read_gray == write_gray_sync);
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge core_clk or negedge fifo_rd_rst_n) begin
    if (!fifo_rd_rst_n) begin
      read_alive <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_alive <= 1'b1;
      read_valid <= ~empty;
    end
  end

  // read register, the pointers on the last gate
  assign read_load = !empty;

  for (genvar slice = 0; slice < 3; slice++) begin : g_read
    localparam int unsigned LOW = SLICE_WIDTH * slice;
    localparam int unsigned HIGH = (slice == 2) ? 64 : LOW + SLICE_WIDTH - 1;

    logic [HIGH:LOW] read_slice;

    trk_clock_gate u_read_gate (
      .clk         (core_clk),
      .enable      (read_load),
      .test_enable (scan_mode),
      .gclk        (read_clk[slice])
    );

    always_ff @(posedge read_clk[slice]) begin
      if (!empty) begin
        read_slice <= storage[read_binary[2:0]][HIGH:LOW];
      end
    end

    assign read_word[HIGH:LOW] = read_slice;
  end

  always_ff @(posedge read_clk[2] or negedge fifo_rd_rst_n) begin
    if (!fifo_rd_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      if (!empty) begin
        read_binary <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  // CORE OUTPUT
  // A lone smp_rst_n clears the read side at any point of the core cycle. The core sees
  // the read side only through these flops, which that reset does not clear, so every core
  // unit takes the same word or none. A read word torn by the reset never reaches the
  // core as valid, because the same reset holds read_valid at 0 until after that edge.
  // The word register has no gate, because a gate enable would race the same reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sample_word <= read_word;
  end

endmodule
