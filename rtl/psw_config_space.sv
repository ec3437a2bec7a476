// The four type-1 headers with their PCI Express capability. The completer
// hands us one access at a time. Every write is repeated on the configuration
// write bus with its merged register value, and its done pulse waits until
// the route units have loaded it, so no completion leaves before routing
// uses the new value.
module psw_config_space (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [1:0]  access_header,
  input  logic [9:0]  access_register,
  input  logic [3:0]  access_byte_enable,
  input  logic [31:0] access_data,
  input  logic [7:0]  access_bus,
  input  logic [4:0]  access_device,
  output logic        access_done,
  output logic [31:0] access_read_data,

  output logic [7:0]  upstream_bus,
  output logic [4:0]  upstream_device,
  output logic [7:0]  upstream_secondary,

  input  logic [3:0]  fc_dl_up,
  input  logic [3:0]  fc_link_training,
  output logic [3:0]  cfg_link_disable,
  output logic [3:0]  cfg_retrain,

  output logic        cfg_write_valid,
  output logic [1:0]  cfg_write_header,
  output logic [3:0]  cfg_write_register,
  output logic [31:0] cfg_write_value,
  output logic        cfg_clear
);

  // Link state inputs
  logic [3:0] dl_up_q;
  logic [3:0] link_training_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_up_q         <= '0;
      link_training_q <= '0;
    end else begin
      dl_up_q         <= fc_dl_up;
      link_training_q <= fc_link_training;
    end
  end

  // Header registers
  logic [3:0]       memory_space_enable;
  logic [3:0]       bus_master_enable;
  logic [3:0][7:0]  primary_bus;
  logic [3:0][7:0]  secondary_bus;
  logic [3:0][7:0]  subordinate_bus;
  logic [3:0][11:0] memory_base;
  logic [3:0][11:0] memory_limit;
  logic [3:0][11:0] prefetch_base;
  logic [3:0][11:0] prefetch_limit;
  logic [3:0][31:0] prefetch_base_upper;
  logic [3:0][31:0] prefetch_limit_upper;
  logic [3:0]       secondary_bus_reset;
  logic [3:0][14:0] device_control;
  logic [3:1]       link_disable;
  logic [7:0]       captured_bus;
  logic [4:0]       captured_device;

  // Read value of the addressed register
  logic [31:0] read_value;

  always_comb begin
    logic [1:0] h;
    h = access_header;
    read_value = 32'd0;
    if (access_register[9:5] == 5'd0) begin
      case (access_register[4:0])
        5'd0:  read_value = {16'h5057, 16'h1F5A};
        5'd1:  read_value = {11'd0, 1'b1, 16'd0, 1'b0, bus_master_enable[h], memory_space_enable[h], 1'b0};
        5'd2:  read_value = 32'h06040000;
        5'd3:  read_value = 32'h00010000;
        5'd6:  read_value = {8'd0, subordinate_bus[h], secondary_bus[h], primary_bus[h]};
        5'd8:  read_value = {memory_limit[h], 4'd0, memory_base[h], 4'd0};
        5'd9:  read_value = {prefetch_limit[h], 4'h1, prefetch_base[h], 4'h1};
        5'd10: read_value = prefetch_base_upper[h];
        5'd11: read_value = prefetch_limit_upper[h];
        5'd13: read_value = 32'h00000040;
        5'd15: read_value = {9'd0, secondary_bus_reset[h], 22'd0};
        5'd16: read_value = {8'd0, (h == 2'd0) ? 4'd5 : 4'd6, 4'd2, 8'h00, 8'h10};
        5'd17: read_value = 32'h00000001;
        5'd18: read_value = {17'd0, device_control[h]};
        5'd19: read_value = {6'd0, h, 3'd0, (h != 2'd0), 10'd0, 6'd1, 4'd2};
        5'd20: read_value = {2'd0, dl_up_q[h], 1'b0, link_training_q[h], 1'b0, 6'd1, 4'd2,
                             11'd0, (h != 2'd0) && link_disable[(h == 2'd0) ? 2'd1 : h], 4'd0};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Byte enables applied once here, so the write bus carries whole values
  logic [31:0] merged_value;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged_value[8 * byte_index +: 8] = access_byte_enable[byte_index] ? access_data[8 * byte_index +: 8]
                                                                         : read_value[8 * byte_index +: 8];
    end
  end

  // Hot reset passed down from the upstream link
  logic headers_clear;

  assign headers_clear = !dl_up_q[0];

  // Register writes
  logic       write_now;
  logic [1:0] wh;

  assign write_now = access_valid && access_write;
  assign wh        = access_header;

  // Command bits, resets and link controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_space_enable <= '0;
      bus_master_enable   <= '0;
      secondary_bus_reset <= '0;
      link_disable        <= '0;
      cfg_retrain         <= '0;
    end else if (headers_clear) begin
      memory_space_enable <= '0;
      bus_master_enable   <= '0;
      secondary_bus_reset <= '0;
      link_disable        <= '0;
      cfg_retrain         <= '0;
    end else begin
      cfg_retrain <= '0;
      if (write_now && access_register[9:5] == 5'd0) begin
        case (access_register[4:0])
          5'd1: begin
            memory_space_enable[wh] <= merged_value[1];
            bus_master_enable[wh]   <= merged_value[2];
          end
          5'd15: secondary_bus_reset[wh] <= merged_value[22];
          5'd20: begin
            if (wh != 2'd0) begin
              link_disable[wh] <= merged_value[4];
              cfg_retrain[wh]  <= access_byte_enable[0] && access_data[5];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Upstream bus and device, taken from writes to header 0
  logic captured_enable;
  logic captured_clk;

  assign captured_enable = headers_clear || (write_now && wh == 2'd0);

  psw_clock_gate u_gate_captured_id (
    .clk         (clk),
    .enable      (captured_enable),
    .test_enable (scan_en),
    .gated_clk   (captured_clk)
  );

  always_ff @(posedge captured_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_bus    <= '0;
      captured_device <= '0;
    end else if (headers_clear) begin
      captured_bus    <= '0;
      captured_device <= '0;
    end else begin
      captured_bus    <= access_bus;
      captured_device <= access_device;
    end
  end

  // Wide header registers
  // Each register of each header has a gate of its own, opened by its write
  // decode or by a hot reset, so a loaded register holds with its clock off.
  for (genvar header = 0; header < 4; header++) begin : g_header
    logic selected;
    logic bus_numbers_enable;
    logic memory_window_enable;
    logic prefetch_window_enable;
    logic prefetch_base_upper_enable;
    logic prefetch_limit_upper_enable;
    logic device_control_enable;
    logic bus_numbers_clk;
    logic memory_window_clk;
    logic prefetch_window_clk;
    logic prefetch_base_upper_clk;
    logic prefetch_limit_upper_clk;
    logic device_control_clk;

    assign selected                    = write_now && (access_register[9:5] == 5'd0) && (wh == 2'(header));
    assign bus_numbers_enable          = headers_clear || (selected && access_register[4:0] == 5'd6);
    assign memory_window_enable        = headers_clear || (selected && access_register[4:0] == 5'd8);
    assign prefetch_window_enable      = headers_clear || (selected && access_register[4:0] == 5'd9);
    assign prefetch_base_upper_enable  = headers_clear || (selected && access_register[4:0] == 5'd10);
    assign prefetch_limit_upper_enable = headers_clear || (selected && access_register[4:0] == 5'd11);
    assign device_control_enable       = headers_clear || (selected && access_register[4:0] == 5'd18);

    psw_clock_gate u_gate_bus_numbers (
      .clk         (clk),
      .enable      (bus_numbers_enable),
      .test_enable (scan_en),
      .gated_clk   (bus_numbers_clk)
    );

    always_ff @(posedge bus_numbers_clk or negedge rst_n) begin
      if (!rst_n) begin
        primary_bus[header]     <= '0;
        secondary_bus[header]   <= '0;
        subordinate_bus[header] <= '0;
      end else if (headers_clear) begin
        primary_bus[header]     <= '0;
        secondary_bus[header]   <= '0;
        subordinate_bus[header] <= '0;
      end else begin
        primary_bus[header]     <= merged_value[7:0];
        secondary_bus[header]   <= merged_value[15:8];
        subordinate_bus[header] <= merged_value[23:16];
      end
    end

    psw_clock_gate u_gate_memory_window (
      .clk         (clk),
      .enable      (memory_window_enable),
      .test_enable (scan_en),
      .gated_clk   (memory_window_clk)
    );

    always_ff @(posedge memory_window_clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_base[header]  <= '0;
        memory_limit[header] <= '0;
      end else if (headers_clear) begin
        memory_base[header]  <= '0;
        memory_limit[header] <= '0;
      end else begin
        memory_base[header]  <= merged_value[15:4];
        memory_limit[header] <= merged_value[31:20];
      end
    end

    psw_clock_gate u_gate_prefetch_window (
      .clk         (clk),
      .enable      (prefetch_window_enable),
      .test_enable (scan_en),
      .gated_clk   (prefetch_window_clk)
    );

    always_ff @(posedge prefetch_window_clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch_base[header]  <= '0;
        prefetch_limit[header] <= '0;
      end else if (headers_clear) begin
        prefetch_base[header]  <= '0;
        prefetch_limit[header] <= '0;
      end else begin
        prefetch_base[header]  <= merged_value[15:4];
        prefetch_limit[header] <= merged_value[31:20];
      end
    end

    psw_clock_gate u_gate_prefetch_base_upper (
      .clk         (clk),
      .enable      (prefetch_base_upper_enable),
      .test_enable (scan_en),
      .gated_clk   (prefetch_base_upper_clk)
    );

    always_ff @(posedge prefetch_base_upper_clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch_base_upper[header] <= '0;
      end else if (headers_clear) begin
        prefetch_base_upper[header] <= '0;
      end else begin
        prefetch_base_upper[header] <= merged_value;
      end
    end

    psw_clock_gate u_gate_prefetch_limit_upper (
      .clk         (clk),
      .enable      (prefetch_limit_upper_enable),
      .test_enable (scan_en),
      .gated_clk   (prefetch_limit_upper_clk)
    );

    always_ff @(posedge prefetch_limit_upper_clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch_limit_upper[header] <= '0;
      end else if (headers_clear) begin
        prefetch_limit_upper[header] <= '0;
      end else begin
        prefetch_limit_upper[header] <= merged_value;
      end
    end

    psw_clock_gate u_gate_device_control (
      .clk         (clk),
      .enable      (device_control_enable),
      .test_enable (scan_en),
      .gated_clk   (device_control_clk)
    );

    always_ff @(posedge device_control_clk or negedge rst_n) begin
      if (!rst_n) begin
        device_control[header] <= '0;
      end else if (headers_clear) begin
        device_control[header] <= '0;
      end else begin
        device_control[header] <= merged_value[14:0];
      end
    end
  end

  // Read data and done
  // A write is done three edges after it is taken: one to load the write
  // bus, one for the route units' input stage and one to load their copies.
  logic [1:0] write_wait_q;
  logic       read_now;
  logic       read_data_clk;

  assign read_now = access_valid && !access_write;

  psw_clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= '0;
    end else begin
      access_read_data <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done  <= 1'b0;
      write_wait_q <= '0;
    end else begin
      access_done <= 1'b0;
      if (read_now) begin
        access_done <= 1'b1;
      end
      if (write_now) begin
        write_wait_q <= 2'd2;
      end else if (write_wait_q != 2'd0) begin
        write_wait_q <= write_wait_q - 2'd1;
        access_done  <= (write_wait_q == 2'd1);
      end
    end
  end

  // Configuration write bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write_valid    <= 1'b0;
      cfg_write_header   <= '0;
      cfg_write_register <= '0;
      cfg_write_value    <= '0;
      cfg_clear          <= 1'b0;
    end else begin
      cfg_write_valid    <= write_now && (access_register[9:4] == 6'd0) && !headers_clear;
      cfg_write_header   <= access_header;
      cfg_write_register <= access_register[3:0];
      cfg_write_value    <= merged_value;
      cfg_clear          <= headers_clear;
    end
  end

  // Link controls of the partitions
  // Port 0 has no Link Disable, and its own link is only taken down by its
  // reset pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_disable <= '0;
    end else begin
      cfg_link_disable[0] <= 1'b0;
      for (int port = 1; port < 4; port++) begin
        cfg_link_disable[port] <= link_disable[port] || secondary_bus_reset[port] ||
                                  secondary_bus_reset[0] || headers_clear;
      end
    end
  end

  assign upstream_bus       = captured_bus;
  assign upstream_device    = captured_device;
  assign upstream_secondary = secondary_bus[0];

endmodule
