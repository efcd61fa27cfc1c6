// AXI4-Lite slave with the register file, command requests and table windows.
module trk_registers (
  input  logic        clk,                  // cfg_clk_root
  input  logic        rst_n,                // cfg_rst_sync_n
  input  logic        scan_mode,

  // AXI4-LITE SLAVE
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        running,              // 0 while the register domain is in reset

  // SETTINGS
  output logic [2:0]  control,              // {TEST_PATTERN, LOOP_ENABLE, NCO_RUN}
  output logic [8:0]  decimation,
  output logic [4:0]  cic_shift,
  output logic [15:0] gain_trim,
  output logic [31:0] nco_freq,
  output logic [31:0] bin_step,
  output logic [15:0] loop_kp,
  output logic [15:0] loop_ki,
  output logic [4:0]  samples_log2,
  output logic [15:0] point_count,
  output logic [6:0]  band_half_width,
  output logic        channel,
  output logic [23:0] noise_recip,
  output logic        config_write,         // pulse: a held word of the sample domain was written

  // STATUS
  input  logic        config_busy,
  input  logic        locked,
  input  logic        smp_ready,
  input  logic        standby,
  input  logic [8:0]  result_count,

  // COMMANDS
  output logic        sweep_req,
  output logic        measure_req,
  input  logic        sweep_ack,
  input  logic        measure_ack,
  input  logic        sweep_busy,
  input  logic        measure_busy,
  input  logic        sweep_done,

  // WORD COUNTS
  input  logic        drop_req,
  output logic        drop_ack,
  input  logic        gap_req,
  output logic        gap_ack,

  // SWEEP RESULTS
  input  logic [8:0]  peak_bin,
  input  logic [31:0] peak_power,
  input  logic [47:0] band_power,
  input  logic [31:0] noise_power,
  input  logic [47:0] signal_power,
  input  logic [31:0] seed,
  input  logic [31:0] fft_cycles,

  // TABLE PORTS
  output logic [8:0]  table_address,
  output logic [31:0] table_write_data,
  output logic [3:0]  table_write_mask,
  output logic        table_write_n,        // web0 of the NCO and twiddle tables
  output logic        nco_table_select_n,   // csb0
  output logic        twiddle_select_n,     // csb0
  output logic        spectrum_select_n,    // csb1
  input  logic [31:0] nco_table_data,
  input  logic [31:0] twiddle_data,
  input  logic [31:0] spectrum_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam logic [31:0] BLOCK_ID = 32'h54524B03;

  // word index of each register (offset / 4)
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONTROL = 10'd1;
  localparam logic [9:0] INDEX_COMMAND = 10'd2;
  localparam logic [9:0] INDEX_STATUS = 10'd3;
  localparam logic [9:0] INDEX_DECIMATION = 10'd4;
  localparam logic [9:0] INDEX_CIC_SHIFT = 10'd5;
  localparam logic [9:0] INDEX_GAIN_TRIM = 10'd6;
  localparam logic [9:0] INDEX_NCO_FREQ = 10'd7;
  localparam logic [9:0] INDEX_BIN_STEP = 10'd8;
  localparam logic [9:0] INDEX_LOOP_KP = 10'd9;
  localparam logic [9:0] INDEX_LOOP_KI = 10'd10;
  localparam logic [9:0] INDEX_SAMPLES_LOG2 = 10'd11;
  localparam logic [9:0] INDEX_POINT_COUNT = 10'd12;
  localparam logic [9:0] INDEX_SWEEP_CONFIG = 10'd13;
  localparam logic [9:0] INDEX_NOISE_RECIP = 10'd14;
  localparam logic [9:0] INDEX_PEAK_BIN = 10'd16;
  localparam logic [9:0] INDEX_PEAK_POWER = 10'd17;
  localparam logic [9:0] INDEX_BAND_POWER_LO = 10'd18;
  localparam logic [9:0] INDEX_BAND_POWER_HI = 10'd19;
  localparam logic [9:0] INDEX_NOISE_POWER = 10'd20;
  localparam logic [9:0] INDEX_SIGNAL_POWER_LO = 10'd21;
  localparam logic [9:0] INDEX_SIGNAL_POWER_HI = 10'd22;
  localparam logic [9:0] INDEX_SEED = 10'd23;
  localparam logic [9:0] INDEX_DROP_COUNT = 10'd24;
  localparam logic [9:0] INDEX_GAP_COUNT = 10'd25;
  localparam logic [9:0] INDEX_FFT_CYCLES = 10'd26;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_RESPONSE,
    TABLE_READ,
    TABLE_CAPTURE,
    READ_RESPONSE
  } state_t;

  // slave
  state_t       state;
  logic         write_address_full;
  logic [13:2]  write_address;
  logic         write_data_full;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         read_address_full;
  logic [13:2]  read_address;
  logic         write_address_take;
  logic         write_data_take;
  logic         read_address_take;
  logic         start_write;
  logic         start_read;
  logic [31:0]  byte_mask;

  // write decode
  logic         write_register;
  logic [9:0]   write_index;
  logic         write_nco_table;
  logic         write_twiddle;
  logic         write_spectrum;
  logic [1:0]   write_response;
  logic         write_accept;
  logic         write_table;
  logic [31:0]  write_old_value;
  logic [31:0]  write_merged;
  logic         core_settings_locked;
  logic         held_word_write;

  // read decode
  logic         read_register;
  logic [9:0]   read_index;
  logic         read_nco_table;
  logic         read_twiddle;
  logic         read_spectrum;
  logic [1:0]   read_response;
  logic         read_table;
  logic [31:0]  register_value;
  logic [2:0]   table_source;             // {spectrum, twiddle, nco}
  logic [31:0]  table_value;

  // status and windows
  logic         sweep_pending;
  logic         measure_pending;
  logic         sweep_set;
  logic         measure_set;
  logic         config_written;
  logic         config_busy_status;
  logic         nco_table_open;
  logic         twiddle_open;
  logic         spectrum_open;
  logic [31:0]  drop_count;
  logic [31:0]  gap_count;
  logic         drop_clear;
  logic         gap_clear;

  // core levels
  logic         sweep_ack_seen;
  logic         measure_ack_seen;
  logic         sweep_busy_seen;
  logic         measure_busy_seen;
  logic         drop_req_seen;
  logic         gap_req_seen;

  // DOMAIN RUNNING
  // The core sees the register domain reset through this level, so that no reset net is
  // also used as data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // CORE LEVELS
  // A core reset clears these levels at any point of the register cycle, so each is taken
  // by one flop and only that flop is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_ack_seen <= 1'b0;
      measure_ack_seen <= 1'b0;
      sweep_busy_seen <= 1'b0;
      measure_busy_seen <= 1'b0;
      drop_req_seen <= 1'b0;
      gap_req_seen <= 1'b0;
    end else begin
      sweep_ack_seen <= sweep_ack;
      measure_ack_seen <= measure_ack;
      sweep_busy_seen <= sweep_busy;
      measure_busy_seen <= measure_busy;
      drop_req_seen <= drop_req;
      gap_req_seen <= gap_req;
    end
  end

  // The two lowest address bits are ignored, since every access is a 32-bit word.
  logic         unused_address_bits;
  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // ADDRESS AND DATA CHANNELS
  // Each channel holds one beat. Ready is a flop that falls for at least one cycle after
  // every accepted beat.
  assign write_address_take = s_axi_awvalid & s_axi_awready;
  assign write_data_take = s_axi_wvalid & s_axi_wready;
  assign read_address_take = s_axi_arvalid & s_axi_arready;

  // A complete write goes before a waiting read, so the read returns the written value.
  assign start_write = (state == IDLE) & write_address_full & write_data_full;
  assign start_read = (state == IDLE) & read_address_full & ~(write_address_full & write_data_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_full <= 1'b0;
      write_address <= '0;
      s_axi_awready <= 1'b0;
    end else begin
      if (write_address_take) begin
        write_address_full <= 1'b1;
        write_address <= s_axi_awaddr[13:2];
      end else if (start_write) begin
        write_address_full <= 1'b0;
      end
      s_axi_awready <= ~write_address_take & (~write_address_full | start_write);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_full <= 1'b0;
      write_data <= '0;
      write_strobe <= '0;
      s_axi_wready <= 1'b0;
    end else begin
      if (write_data_take) begin
        write_data_full <= 1'b1;
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end else if (start_write) begin
        write_data_full <= 1'b0;
      end
      s_axi_wready <= ~write_data_take & (~write_data_full | start_write);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_full <= 1'b0;
      read_address <= '0;
      s_axi_arready <= 1'b0;
    end else begin
      if (read_address_take) begin
        read_address_full <= 1'b1;
        read_address <= s_axi_araddr[13:2];
      end else if (start_read) begin
        read_address_full <= 1'b0;
      end
      s_axi_arready <= ~read_address_take & (~read_address_full | start_read);
    end
  end

  // WINDOW RULES
  assign config_busy_status = config_busy | config_written;
  assign nco_table_open = ~control[0] & ~config_busy_status;
  assign twiddle_open = ~sweep_busy_seen & ~sweep_pending;
  assign spectrum_open = ~sweep_busy_seen;
  assign core_settings_locked = sweep_busy_seen | measure_busy_seen | sweep_pending | measure_pending;

  // WRITE DECODE
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_register = ~write_address[13] & ~write_address[12];
  assign write_nco_table = ~write_address[13] & write_address[12] & (write_address[11:10] == 2'b00);
  assign write_twiddle = ~write_address[13] & write_address[12] & (write_address[11:10] == 2'b01);
  assign write_spectrum = ~write_address[13] & write_address[12] & write_address[11];
  assign write_index = write_address[11:2];

  // Strobes are honoured byte by byte, and the range checks look at the merged word.
  always_comb begin
    case (write_index)
      INDEX_CONTROL: write_old_value = {29'd0, control};
      INDEX_DECIMATION: write_old_value = {23'd0, decimation};
      INDEX_CIC_SHIFT: write_old_value = {27'd0, cic_shift};
      INDEX_GAIN_TRIM: write_old_value = {16'd0, gain_trim};
      INDEX_NCO_FREQ: write_old_value = nco_freq;
      INDEX_BIN_STEP: write_old_value = bin_step;
      INDEX_LOOP_KP: write_old_value = {16'd0, loop_kp};
      INDEX_LOOP_KI: write_old_value = {16'd0, loop_ki};
      INDEX_SAMPLES_LOG2: write_old_value = {27'd0, samples_log2};
      INDEX_POINT_COUNT: write_old_value = {16'd0, point_count};
      INDEX_SWEEP_CONFIG: write_old_value = {23'd0, channel, 1'b0, band_half_width};
      INDEX_NOISE_RECIP: write_old_value = {8'd0, noise_recip};
      default: write_old_value = '0;
    endcase
  end

  assign write_merged = (write_old_value & ~byte_mask) | (write_data & byte_mask);

  always_comb begin
    write_response = RESPONSE_OKAY;
    if (write_address[13]) begin
      write_response = RESPONSE_DECERR;
    end else if (write_spectrum) begin
      write_response = RESPONSE_SLVERR;
    end else if (write_nco_table) begin
      if (!nco_table_open) begin
        write_response = RESPONSE_SLVERR;
      end
    end else if (write_twiddle) begin
      if (!twiddle_open) begin
        write_response = RESPONSE_SLVERR;
      end
    end else begin
      case (write_index)
        INDEX_DECIMATION: begin
          if ((write_merged[8:0] < 9'd16) || (write_merged[8:0] > 9'd256)) begin
            write_response = RESPONSE_SLVERR;
          end
        end
        INDEX_NCO_FREQ, INDEX_BIN_STEP, INDEX_NOISE_RECIP: begin
          if (core_settings_locked) begin
            write_response = RESPONSE_SLVERR;
          end
        end
        INDEX_SAMPLES_LOG2: begin
          if (core_settings_locked || (write_merged[4:0] < 5'd4) || (write_merged[4:0] > 5'd16)) begin
            write_response = RESPONSE_SLVERR;
          end
        end
        INDEX_POINT_COUNT: begin
          if (core_settings_locked || (write_merged[15:0] == 16'd0)) begin
            write_response = RESPONSE_SLVERR;
          end
        end
        INDEX_SWEEP_CONFIG: begin
          if (core_settings_locked || (write_merged[6:0] > 7'd100)) begin
            write_response = RESPONSE_SLVERR;
          end
        end
        default: begin
          write_response = RESPONSE_OKAY;
        end
      endcase
    end
  end

  assign write_accept = start_write & (write_response == RESPONSE_OKAY);
  assign write_table = write_accept & (write_nco_table | write_twiddle);

  // READ DECODE
  assign read_register = ~read_address[13] & ~read_address[12];
  assign read_nco_table = ~read_address[13] & read_address[12] & (read_address[11:10] == 2'b00);
  assign read_twiddle = ~read_address[13] & read_address[12] & (read_address[11:10] == 2'b01);
  assign read_spectrum = ~read_address[13] & read_address[12] & read_address[11];
  assign read_index = read_address[11:2];

  always_comb begin
    if (read_address[13]) begin
      read_response = RESPONSE_DECERR;
    end else if (read_nco_table) begin
      read_response = nco_table_open ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (read_twiddle) begin
      read_response = twiddle_open ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (read_spectrum) begin
      read_response = spectrum_open ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else begin
      read_response = RESPONSE_OKAY;
    end
  end

  assign read_table = ~read_register & (read_response == RESPONSE_OKAY);

  always_comb begin
    register_value = '0;
    if (read_register) begin
      case (read_index)
        INDEX_ID: register_value = BLOCK_ID;
        INDEX_CONTROL: register_value = {29'd0, control};
        INDEX_COMMAND: register_value = {30'd0, measure_pending, sweep_pending};
        INDEX_STATUS: register_value = {7'd0, result_count, 9'd0, config_busy_status, standby, smp_ready,
                                        locked, sweep_done, measure_busy_seen, sweep_busy_seen};
        INDEX_DECIMATION: register_value = {23'd0, decimation};
        INDEX_CIC_SHIFT: register_value = {27'd0, cic_shift};
        INDEX_GAIN_TRIM: register_value = {16'd0, gain_trim};
        INDEX_NCO_FREQ: register_value = nco_freq;
        INDEX_BIN_STEP: register_value = bin_step;
        INDEX_LOOP_KP: register_value = {16'd0, loop_kp};
        INDEX_LOOP_KI: register_value = {16'd0, loop_ki};
        INDEX_SAMPLES_LOG2: register_value = {27'd0, samples_log2};
        INDEX_POINT_COUNT: register_value = {16'd0, point_count};
        INDEX_SWEEP_CONFIG: register_value = {23'd0, channel, 1'b0, band_half_width};
        INDEX_NOISE_RECIP: register_value = {8'd0, noise_recip};
        INDEX_PEAK_BIN: register_value = {23'd0, peak_bin};
        INDEX_PEAK_POWER: register_value = peak_power;
        INDEX_BAND_POWER_LO: register_value = band_power[31:0];
        INDEX_BAND_POWER_HI: register_value = {16'd0, band_power[47:32]};
        INDEX_NOISE_POWER: register_value = noise_power;
        INDEX_SIGNAL_POWER_LO: register_value = signal_power[31:0];
        INDEX_SIGNAL_POWER_HI: register_value = {{16{signal_power[47]}}, signal_power[47:32]};
        INDEX_SEED: register_value = seed;
        INDEX_DROP_COUNT: register_value = drop_count;
        INDEX_GAP_COUNT: register_value = gap_count;
        INDEX_FFT_CYCLES: register_value = fft_cycles;
        default: register_value = '0;
      endcase
    end
  end

  // Only the memory that was read drives the capture, so its data reaches the flop
  // through one level of gating.
  assign table_value = ({32{table_source[0]}} & nco_table_data)
                     | ({32{table_source[1]}} & twiddle_data)
                     | ({32{table_source[2]}} & spectrum_data);

  // TRANSACTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= write_response;
            state <= WRITE_RESPONSE;
          end else if (start_read) begin
            s_axi_rresp <= read_response;
            if (read_table) begin
              state <= TABLE_READ;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rdata <= register_value;
              state <= READ_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        TABLE_READ: begin
          state <= TABLE_CAPTURE;
        end
        TABLE_CAPTURE: begin
          s_axi_rvalid <= 1'b1;
          s_axi_rdata <= table_value;
          state <= READ_RESPONSE;
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TABLE PORTS
  // The macros register their inputs on the rising edge, so select is low for exactly
  // the one cycle before the edge that performs the access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_table_select_n <= 1'b1;
      twiddle_select_n <= 1'b1;
      spectrum_select_n <= 1'b1;
      table_write_n <= 1'b1;
      table_address <= '0;
      table_write_data <= '0;
      table_write_mask <= '0;
      table_source <= '0;
    end else begin
      nco_table_select_n <= 1'b1;
      twiddle_select_n <= 1'b1;
      spectrum_select_n <= 1'b1;
      if (write_table) begin
        nco_table_select_n <= ~write_nco_table;
        twiddle_select_n <= ~write_twiddle;
        table_write_n <= 1'b0;
        table_address <= write_address[10:2];
        table_write_data <= write_data;
        table_write_mask <= write_strobe;
      end else if (start_read && read_table) begin
        nco_table_select_n <= ~read_nco_table;
        twiddle_select_n <= ~read_twiddle;
        spectrum_select_n <= ~read_spectrum;
        table_write_n <= 1'b1;
        table_address <= read_address[10:2];
        table_source <= {read_spectrum, read_twiddle, read_nco_table};
      end
    end
  end

  // SETTINGS
  // The gates are open during reset too. A reset held low from time zero has no falling edge,
  // so a simulation loads the reset values only on clock edges.
  logic       settings_load;
  logic [5:0] settings_clk;

  assign settings_load = !rst_n || (write_accept && write_register);

  for (genvar gate = 0; gate < 6; gate++) begin : g_settings
    trk_clock_gate u_settings_gate (
      .clk         (clk),
      .enable      (settings_load),
      .test_enable (scan_mode),
      .gclk        (settings_clk[gate])
    );
  end

  always_ff @(posedge settings_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      samples_log2 <= 5'd4;
      point_count <= 16'd1;
    end else if (write_accept && write_register) begin
      case (write_index)
        INDEX_CONTROL: control <= write_merged[2:0];
        INDEX_SAMPLES_LOG2: samples_log2 <= write_merged[4:0];
        INDEX_POINT_COUNT: point_count <= write_merged[15:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge settings_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      decimation <= 9'd16;
      cic_shift <= 5'd12;
      gain_trim <= 16'h4000;
    end else if (write_accept && write_register) begin
      case (write_index)
        INDEX_DECIMATION: decimation <= write_merged[8:0];
        INDEX_CIC_SHIFT: cic_shift <= write_merged[4:0];
        INDEX_GAIN_TRIM: gain_trim <= write_merged[15:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge settings_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq <= '0;
    end else if (write_accept && write_register) begin
      case (write_index)
        INDEX_NCO_FREQ: nco_freq <= write_merged;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge settings_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      bin_step <= 32'h0008_0000;
    end else if (write_accept && write_register) begin
      case (write_index)
        INDEX_BIN_STEP: bin_step <= write_merged;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge settings_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp <= '0;
      loop_ki <= '0;
    end else if (write_accept && write_register) begin
      case (write_index)
        INDEX_LOOP_KP: loop_kp <= write_merged[15:0];
        INDEX_LOOP_KI: loop_ki <= write_merged[15:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge settings_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      band_half_width <= 7'd2;
      channel <= 1'b0;
      noise_recip <= 24'h00_8143;
    end else if (write_accept && write_register) begin
      case (write_index)
        INDEX_SWEEP_CONFIG: begin
          band_half_width <= write_merged[6:0];
          channel <= write_merged[8];
        end
        INDEX_NOISE_RECIP: noise_recip <= write_merged[23:0];
        default: begin
        end
      endcase
    end
  end

  // HELD WORDS OF THE SAMPLE DOMAIN
  // CONFIG_BUSY must read 1 from the write on, so a local flag covers the cycles until
  // the handshake reports busy itself.
  always_comb begin
    case (write_index)
      INDEX_CONTROL, INDEX_DECIMATION, INDEX_CIC_SHIFT, INDEX_GAIN_TRIM,
      INDEX_NCO_FREQ, INDEX_LOOP_KP, INDEX_LOOP_KI: held_word_write = write_accept & write_register;
      default: held_word_write = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_written <= 1'b0;
    end else begin
      config_write <= held_word_write;
      if (held_word_write) begin
        config_written <= 1'b1;
      end else if (config_busy) begin
        config_written <= 1'b0;
      end
    end
  end

  // COMMAND REQUESTS
  // A request is a level held until the core acknowledges it. A write of 1 while the
  // request is pending merges with it. A write that meets the acknowledge, or that comes
  // while the old acknowledge is still high, is a new command and waits for the
  // acknowledge to fall.
  assign sweep_set = start_write & write_register & (write_index == INDEX_COMMAND)
                   & write_strobe[0] & write_data[0];
  assign measure_set = start_write & write_register & (write_index == INDEX_COMMAND)
                     & write_strobe[0] & write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_req <= 1'b0;
      sweep_pending <= 1'b0;
    end else if (sweep_req) begin
      if (sweep_ack_seen) begin
        sweep_req <= 1'b0;
        sweep_pending <= sweep_set;
      end
    end else begin
      sweep_req <= ~sweep_ack_seen & (sweep_pending | sweep_set);
      sweep_pending <= sweep_pending | sweep_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_req <= 1'b0;
      measure_pending <= 1'b0;
    end else if (measure_req) begin
      if (measure_ack_seen) begin
        measure_req <= 1'b0;
        measure_pending <= measure_set;
      end
    end else begin
      measure_req <= ~measure_ack_seen & (measure_pending | measure_set);
      measure_pending <= measure_pending | measure_set;
    end
  end

  // WORD COUNTS
  // The core passes each event as a four-phase pair and counts on the rising request.
  // Any write clears a count, whatever its strobes.
  assign drop_clear = start_write & write_register & (write_index == INDEX_DROP_COUNT);
  assign gap_clear = start_write & write_register & (write_index == INDEX_GAP_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_ack <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_ack <= drop_req_seen;
      if (drop_clear) begin
        drop_count <= '0;
      end else if (drop_req_seen && !drop_ack && (drop_count != 32'hFFFF_FFFF)) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_ack <= 1'b0;
      gap_count <= '0;
    end else begin
      gap_ack <= gap_req_seen;
      if (gap_clear) begin
        gap_count <= '0;
      end else if (gap_req_seen && !gap_ack && (gap_count != 32'hFFFF_FFFF)) begin
        gap_count <= gap_count + 32'd1;
      end
    end
  end

endmodule
