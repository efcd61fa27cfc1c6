// Frame capture into the test and reference buffers, and their FFT read path.
module trk_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        frame_start,
  input  logic        cancel,
  output logic        frame_open,
  output logic        frame_done,

  input  logic        sample_valid,
  input  logic [64:0] sample_word,      // {gap, test_i, test_q, ref_i, ref_q}

  input  logic        channel,          // 1 test, 0 reference
  input  logic        fft_read,         // read request for the next cycle
  input  logic [8:0]  fft_address_a,
  input  logic [8:0]  fft_address_b,
  output logic [31:0] fft_data_a,
  output logic [31:0] fft_data_b,

  output logic        test_csb0,
  output logic        test_web0,
  output logic [3:0]  test_wmask0,
  output logic [8:0]  test_addr0,
  output logic [31:0] test_din0,
  input  logic [31:0] test_dout0,
  output logic        test_csb1,
  output logic [8:0]  test_addr1,
  input  logic [31:0] test_dout1,

  output logic        ref_csb0,
  output logic        ref_web0,
  output logic [3:0]  ref_wmask0,
  output logic [8:0]  ref_addr0,
  output logic [31:0] ref_din0,
  input  logic [31:0] ref_dout0,
  output logic        ref_csb1,
  output logic [8:0]  ref_addr1,
  input  logic [31:0] ref_dout1
);

  // CHANNEL
  // The register field is static while a sweep runs. It is taken into the core domain by
  // this flop alone, which also keeps the register domain out of the FFT operand path.
  logic read_test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_test <= 1'b0;
    end else begin
      read_test <= channel;
    end
  end

  // FRAME
  logic [8:0] frame_index;
  logic       store;
  logic       gap;
  logic [8:0] store_index;
  logic       store_last;

  assign gap = sample_word[64];
  assign store = sample_valid && frame_open;
  assign store_index = gap ? 9'd0 : frame_index;
  assign store_last = store && (store_index == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= store_last && !cancel;
    end
  end

  logic frame_load;
  logic frame_clk;

  assign frame_load = cancel || frame_start || store;

  trk_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (scan_mode),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_index <= '0;
    end else begin
      if (cancel) begin
        frame_open <= 1'b0;
      end else if (frame_start) begin
        frame_open <= 1'b1;
        frame_index <= '0;
      end else if (store) begin
        frame_index <= store_index + 9'd1;
        if (store_last) begin
          frame_open <= 1'b0;
        end
      end
    end
  end

  // PORT 0
  // Capture writes and the FFT's first-stage reads share port 0. They never
  // overlap, because a frame is closed before the FFT starts, and a read
  // wins if they do. Address and web are common to both buffers.
  logic       web0;
  logic [8:0] addr0;

  assign test_web0 = web0;
  assign ref_web0 = web0;
  assign test_addr0 = addr0;
  assign ref_addr0 = addr0;
  assign test_wmask0 = 4'hf;
  assign ref_wmask0 = 4'hf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_csb0 <= 1'b1;
      ref_csb0 <= 1'b1;
      web0 <= 1'b1;
      addr0 <= '0;
    end else if (fft_read) begin
      test_csb0 <= !read_test;
      ref_csb0 <= read_test;
      web0 <= 1'b1;
      addr0 <= fft_address_a;
    end else if (store && !cancel) begin
      test_csb0 <= 1'b0;
      ref_csb0 <= 1'b0;
      web0 <= 1'b0;
      addr0 <= store_index;
    end else begin
      test_csb0 <= 1'b1;
      ref_csb0 <= 1'b1;
      web0 <= 1'b1;
    end
  end

  // One gate for each buffer's word, so that no gate drives more than 32 flops.
  logic       write_data_load;
  logic [1:0] write_data_clk;       // 1 test, 0 reference

  assign write_data_load = store;

  for (genvar slice = 0; slice < 2; slice++) begin : g_write_data
    trk_clock_gate u_write_data_gate (
      .clk         (clk),
      .enable      (write_data_load),
      .test_enable (scan_mode),
      .gclk        (write_data_clk[slice])
    );
  end

  always_ff @(posedge write_data_clk[1]) begin
    if (store) begin
      test_din0 <= sample_word[63:32];
    end
  end

  always_ff @(posedge write_data_clk[0]) begin
    if (store) begin
      ref_din0 <= sample_word[31:0];
    end
  end

  // PORT 1
  logic [8:0] addr1;

  assign test_addr1 = addr1;
  assign ref_addr1 = addr1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_csb1 <= 1'b1;
      ref_csb1 <= 1'b1;
    end else begin
      test_csb1 <= !(fft_read && read_test);
      ref_csb1 <= !(fft_read && !read_test);
    end
  end

  logic read_address_load;
  logic read_address_clk;

  assign read_address_load = fft_read;

  trk_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_address_load),
    .test_enable (scan_mode),
    .gclk        (read_address_clk)
  );

  always_ff @(posedge read_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr1 <= '0;
    end else begin
      if (fft_read) begin
        addr1 <= fft_address_b;
      end
    end
  end

  // READ DATA
  // Each macro output has its own register. The channel select follows the
  // registers, because read data arrives after the falling edge.
  logic [31:0] test_data0;
  logic [31:0] test_data1;
  logic [31:0] ref_data0;
  logic [31:0] ref_data1;

  always_ff @(posedge clk) begin
    test_data0 <= test_dout0;
    test_data1 <= test_dout1;
    ref_data0 <= ref_dout0;
    ref_data1 <= ref_dout1;
  end

  assign fft_data_a = read_test ? test_data0 : ref_data0;
  assign fft_data_b = read_test ? test_data1 : ref_data1;

endmodule
