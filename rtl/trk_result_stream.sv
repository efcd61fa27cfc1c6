// Result FIFO in the two result memories and the stream output register on the free clock.
module trk_result_stream (
  input  logic        clk_gated,              // core_clk_gated
  input  logic        rst_gated_n,            // core_rst_sync_n
  input  logic        clk_free,               // core_clk_free
  input  logic        rst_free_n,             // core_free_rst_n
  input  logic        scan_mode,
  input  logic        gate_open,              // clk_free: the coming edge also reaches clk_gated

  // ROWS FROM THE RATIO
  input  logic        row_valid,
  input  logic [63:0] row_data,

  // FILL LEVEL
  input  logic [1:0]  points_in_flight,       // clk_gated: started, rows not yet written
  output logic        result_space,           // clk_gated: a point may start
  output logic [8:0]  result_count,           // clk_free: points waiting, 0 to 256

  // RESULT MEMORIES, PORT 0 WRITE AND PORT 1 READ
  output logic        memory_write_n,
  output logic [8:0]  memory_write_address,
  output logic [63:0] memory_write_data,
  output logic        memory_read_n,
  output logic [8:0]  memory_read_address,
  input  logic [63:0] memory_read_data,

  // STREAM
  output logic [63:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // gated side
  logic [9:0]  write_pointer;                 // rows written
  logic [9:0]  read_pointer;                  // rows read from the memories
  logic        read_capture;                  // read data arrives in this cycle
  logic        capture_second;
  logic        rows_waiting;
  logic [63:0] prefetch_data;
  logic        prefetch_second;               // imaginary row, the second of its point
  logic        fill_toggle;
  logic [8:0]  points_held;

  // free side
  logic        load_toggle;
  logic        prefetch_full;
  logic        load;
  logic        output_second;
  logic [8:0]  points_sent;

  // clock gates
  logic        write_pointer_load;
  logic        write_pointer_clk;
  logic        read_pointer_load;
  logic        read_pointer_clk;
  logic        prefetch_load;

  // WRITE PORT
  // The ratio holds each row in its own register for one cycle, so the memories take it
  // straight from there.
  assign memory_write_n = ~row_valid;
  assign memory_write_address = write_pointer[8:0];
  assign memory_write_data = row_data;

  assign write_pointer_load = row_valid;

  trk_clock_gate u_write_pointer_gate (
    .clk         (clk_gated),
    .enable      (write_pointer_load),
    .test_enable (scan_mode),
    .gclk        (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      write_pointer <= '0;
    end else if (row_valid) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // FILL LEVEL
  // A point leaves the count when its second beat has left the port, so the stored rows,
  // the prefetch and the output register together never hold more than 256 points. A point
  // starts only with an entry free for it and for each point still in the ratio.
  assign points_held = write_pointer[9:1] - points_sent;
  assign result_space = ({1'b0, points_held} + 10'(points_in_flight)) < 10'd256;

  always_ff @(posedge clk_free or negedge rst_free_n) begin
    if (!rst_free_n) begin
      result_count <= '0;
    end else begin
      result_count <= points_held;
    end
  end

  // READ PORT AND PREFETCH
  // The macro returns read data after the falling edge, so a read issued on one edge is
  // captured two edges later. A read is issued only into an empty prefetch.
  assign rows_waiting = (read_pointer != write_pointer);
  assign prefetch_full = (fill_toggle != load_toggle);
  assign memory_read_address = read_pointer[8:0];

  always_ff @(posedge clk_gated or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      memory_read_n <= 1'b1;
      read_capture <= 1'b0;
    end else begin
      read_capture <= ~memory_read_n;
      if (!memory_read_n) begin
        memory_read_n <= 1'b1;
      end else if (rows_waiting && !read_capture && !prefetch_full) begin
        memory_read_n <= 1'b0;
      end
    end
  end

  assign read_pointer_load = !memory_read_n;

  trk_clock_gate u_read_pointer_gate (
    .clk         (clk_gated),
    .enable      (read_pointer_load),
    .test_enable (scan_mode),
    .gclk        (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      capture_second <= 1'b0;
      read_pointer <= '0;
    end else begin
      if (!memory_read_n) begin
        capture_second <= read_pointer[0];
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  // The row flag and the fill toggle stay on the unit clock, because two flops are too few
  // for a gate of their own.
  always_ff @(posedge clk_gated or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      prefetch_second <= 1'b0;
      fill_toggle <= 1'b0;
    end else if (read_capture) begin
      prefetch_second <= capture_second;
      fill_toggle <= ~fill_toggle;
    end
  end

  assign prefetch_load = read_capture;

  for (genvar half = 0; half < 2; half++) begin : g_prefetch
    logic        prefetch_clk;
    logic [31:0] prefetch_half;

    trk_clock_gate u_prefetch_gate (
      .clk         (clk_gated),
      .enable      (prefetch_load),
      .test_enable (scan_mode),
      .gclk        (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk or negedge rst_gated_n) begin
      if (!rst_gated_n) begin
        prefetch_half <= '0;
      end else if (read_capture) begin
        prefetch_half <= memory_read_data[32 * half +: 32];
      end
    end

    assign prefetch_data[32 * half +: 32] = prefetch_half;
  end

  // OUTPUT REGISTER
  // The output register runs on the free clock so that a beat held at standby leaves
  // exactly once. It is refilled only on edges that also reach the gated clock, and the
  // toggle pair hands each prefetched row over once whatever the gate does.
  assign load = gate_open & prefetch_full & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk_free or negedge rst_free_n) begin
    if (!rst_free_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
      output_second <= 1'b0;
      load_toggle <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= {{3{prefetch_data[60]}}, prefetch_data[60:0]};
      m_axis_tuser <= prefetch_data[63:62];
      m_axis_tlast <= prefetch_data[61];
      output_second <= prefetch_second;
      load_toggle <= ~load_toggle;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_free or negedge rst_free_n) begin
    if (!rst_free_n) begin
      points_sent <= '0;
    end else if (m_axis_tvalid && m_axis_tready && output_second) begin
      points_sent <= points_sent + 9'd1;
    end
  end

endmodule
