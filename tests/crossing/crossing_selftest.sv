// Register-side request taken into the core by one flop, and the same request taken raw by two.
module crossing_clocks (
  input  logic core_clk,
  input  logic cfg_clk,
  output logic core_clk_gated,
  output logic cfg_clk_root
);

  assign core_clk_gated = core_clk;
  assign cfg_clk_root = cfg_clk;

endmodule

module crossing_registers (
  input  logic clk,
  input  logic rst_n,
  input  logic write,
  input  logic [1:0] write_data,
  output logic request,
  output logic setting
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      setting <= 1'b0;
    end else if (write) begin
      request <= write_data[0];
      setting <= write_data[1];
    end
  end

endmodule

module crossing_good (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic write,
  input  logic [1:0] write_data,
  output logic acknowledge,
  output logic busy,
  output logic setting_core
);

  logic core_clk_gated;
  logic cfg_clk_root;
  logic request;
  logic setting;
  logic request_core;

  crossing_clocks u_clock_reset (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_clk_gated (core_clk_gated),
    .cfg_clk_root   (cfg_clk_root)
  );

  crossing_registers u_registers (
    .clk        (cfg_clk_root),
    .rst_n      (cfg_rst_n),
    .write      (write),
    .write_data (write_data),
    .request    (request),
    .setting    (setting)
  );

  always_ff @(posedge core_clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_core <= 1'b0;
      acknowledge <= 1'b0;
      busy <= 1'b0;
      setting_core <= 1'b0;
    end else begin
      request_core <= request;
      acknowledge <= request_core;
      busy <= (busy | request_core) & ~acknowledge;
      setting_core <= setting;
    end
  end

endmodule

module crossing_bad (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic write,
  input  logic [1:0] write_data,
  output logic acknowledge,
  output logic busy,
  output logic setting_core
);

  logic core_clk_gated;
  logic cfg_clk_root;
  logic request;
  logic setting;

  crossing_clocks u_clock_reset (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_clk_gated (core_clk_gated),
    .cfg_clk_root   (cfg_clk_root)
  );

  crossing_registers u_registers (
    .clk        (cfg_clk_root),
    .rst_n      (cfg_rst_n),
    .write      (write),
    .write_data (write_data),
    .request    (request),
    .setting    (setting)
  );

  // the raw request and the raw register reset each reach both flops
  always_ff @(posedge core_clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      busy <= 1'b0;
      setting_core <= 1'b0;
    end else begin
      acknowledge <= request & cfg_rst_n;
      busy <= (busy | request) & ~acknowledge & cfg_rst_n;
      setting_core <= setting;
    end
  end

endmodule
