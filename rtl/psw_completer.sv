// Local sink and completer. It grants one local offer at a time, takes the
// TLP from the local output of the crossbar, and answers it: configuration
// requests through the configuration space with a CplD or Cpl on port 0,
// everything else with an Unsupported Request completion on its own port.
// Local offers are registered here and granted with the arbiters' latency.
// The completion is offered to that port's egress arbiter and streamed with
// the same latency from grant as a partition's stream.
module psw_completer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  local_offer,
  output logic [3:0]  local_grant,
  output logic        local_ready,

  input  logic        local_valid,
  input  logic        local_sop,
  input  logic        local_eop,
  input  logic [31:0] local_data,
  input  logic [1:0]  local_source,
  input  logic        local_config,

  output logic        access_valid,
  output logic        access_write,
  output logic [1:0]  access_header,
  output logic [9:0]  access_register,
  output logic [3:0]  access_byte_enable,
  output logic [31:0] access_data,
  output logic [7:0]  access_bus,
  output logic [4:0]  access_device,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic [7:0]  upstream_bus,
  input  logic [4:0]  upstream_device,
  input  logic [7:0]  upstream_secondary,

  input  logic [3:0]  fc_dl_up,
  output logic [3:0]  offer_valid,
  output logic [8:0]  offer_data_credits,
  output logic [10:0] offer_words,
  input  logic [3:0]  grant,

  output logic        completion_valid,
  output logic        completion_sop,
  output logic        completion_eop,
  output logic [31:0] completion_data,
  output logic [1:0]  completion_port
);

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    DECODE,
    ACCESS,
    OFFER,
    LAUNCH,
    STREAM
  } state_t;

  state_t      state_q;
  logic [1:0]  turn_q;
  logic [1:0]  source_q;
  logic        config_q;
  logic [2:0]  word_index_q;
  logic        request_write;
  logic        request_type0;
  logic        request_poisoned;
  logic [2:0]  request_class;
  logic [2:0]  request_attributes;
  logic [15:0] requester_id;
  logic [7:0]  request_tag;
  logic [3:0]  request_byte_enable;
  logic [7:0]  request_bus;
  logic [4:0]  request_device;
  logic [2:0]  request_function;
  logic [9:0]  request_register;
  logic [31:0] request_data;
  logic        with_data_q;
  logic [2:0]  status_q;
  logic [15:0] completer_id_q;
  logic [31:0] read_data_q;
  logic [2:0]  launch_wait_q;
  logic [3:0]  port_up_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_up_q <= '0;
    end else begin
      port_up_q <= fc_dl_up;
    end
  end

  // Request decode
  logic       function_exists;
  logic       unsupported;
  logic [1:0] request_header;

  assign function_exists  = (request_function == 3'd0) && (request_type0 || request_device <= 5'd2);
  assign unsupported      = !config_q || !function_exists || (request_write && request_poisoned);
  assign request_header   = request_type0 ? 2'd0 : request_device[1:0] + 2'd1;

  // Completer ID of a header: port 0 answers at its captured bus and device,
  // port k at device k-1 on port 0's secondary bus.
  function automatic logic [15:0] header_id(input logic [1:0] header,
                                            input logic [7:0] bus,
                                            input logic [4:0] device,
                                            input logic [7:0] secondary);
    if (header == 2'd0) begin
      return {bus, device, 3'd0};
    end
    return {secondary, 5'(header - 2'd1), 3'd0};
  endfunction

  // Local offers, registered twice
  // A route unit offers from its own slice, so the offer crosses the band
  // into the first register. Granting only offers held in both registers
  // gives local grants the arbiters' offer-to-grant latency of three cycles,
  // which the route units' pop spacing counts on.
  logic [3:0] local_offer_q;
  logic [3:0] local_offer_held_q;
  logic [3:0] local_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_offer_q      <= '0;
      local_offer_held_q <= '0;
    end else begin
      local_offer_q      <= local_offer;
      local_offer_held_q <= local_offer_q;
    end
  end

  assign local_request = local_offer_q & local_offer_held_q;

  // Round-robin pick of a local offer
  logic       pick_found;
  logic [1:0] pick_port;

  always_comb begin
    pick_found = 1'b0;
    pick_port  = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] port;
      port = turn_q + 2'(step);
      if (local_request[port]) begin
        pick_found = 1'b1;
        pick_port  = port;
      end
    end
  end

  // Completion words: config data leaves in wire byte order, byte 0 in [31:24]
  logic [31:0] completion_word [4];

  assign completion_word[0] = {with_data_q ? 3'b010 : 3'b000, 5'b01010, 1'b0, request_class, 1'b0,
                               request_attributes[2], 4'd0, request_attributes[1:0], 2'd0,
                               with_data_q ? 10'd1 : 10'd0};
  assign completion_word[1] = {completer_id_q, status_q, 1'b0, 12'd4};
  assign completion_word[2] = {requester_id, request_tag, 8'd0};
  assign completion_word[3] = {read_data_q[7:0], read_data_q[15:8], read_data_q[23:16], read_data_q[31:24]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q            <= IDLE;
      turn_q             <= '0;
      local_grant        <= '0;
      local_ready        <= 1'b0;
      word_index_q       <= '0;
      with_data_q        <= 1'b0;
      status_q           <= '0;
      launch_wait_q      <= '0;
      access_valid       <= 1'b0;
      offer_valid        <= '0;
      offer_data_credits <= '0;
      offer_words        <= '0;
      completion_valid   <= 1'b0;
      completion_sop     <= 1'b0;
      completion_eop     <= 1'b0;
      completion_port    <= '0;
    end else begin
      local_grant      <= '0;
      access_valid     <= 1'b0;
      completion_valid <= 1'b0;
      completion_sop   <= 1'b0;
      completion_eop   <= 1'b0;
      local_ready      <= (state_q == IDLE) && !pick_found;

      case (state_q)
        IDLE: begin
          if (pick_found) begin
            local_grant[pick_port] <= 1'b1;
            turn_q                 <= pick_port + 2'd1;
            word_index_q           <= '0;
            state_q                <= RECEIVE;
          end
        end

        // keep the header and the first data word, drop the rest
        RECEIVE: begin
          if (local_valid) begin
            if (word_index_q != 3'd7) begin
              word_index_q <= word_index_q + 3'd1;
            end
            if (local_eop) begin
              state_q <= DECODE;
            end
          end
        end

        DECODE: begin
          if (unsupported) begin
            with_data_q <= 1'b0;
            status_q    <= 3'b001;
            state_q     <= OFFER;
          end else begin
            access_valid <= 1'b1;
            with_data_q  <= !request_write;
            status_q     <= 3'b000;
            state_q      <= ACCESS;
          end
        end

        ACCESS: begin
          if (access_done) begin
            state_q <= OFFER;
          end
        end

        // completions to a port that is down are dropped
        OFFER: begin
          if (|grant) begin
            offer_valid   <= '0;
            launch_wait_q <= 3'd4;
            state_q       <= LAUNCH;
          end else if (!port_up_q[source_q]) begin
            offer_valid <= '0;
            state_q     <= IDLE;
          end else begin
            offer_valid           <= 4'(1 << source_q);
            offer_data_credits    <= with_data_q ? 9'd1 : 9'd0;
            offer_words           <= with_data_q ? 11'd4 : 11'd3;
          end
        end

        // A partition samples the route unit's pop one edge after the grant
        // is seen and launches its first word four edges later, so the
        // completer launches five edges after the grant.
        LAUNCH: begin
          if (launch_wait_q != 3'd0) begin
            launch_wait_q <= launch_wait_q - 3'd1;
          end else begin
            completion_valid <= 1'b1;
            completion_sop   <= 1'b1;
            completion_port  <= source_q;
            word_index_q     <= 3'd1;
            state_q          <= STREAM;
          end
        end

        STREAM: begin
          completion_valid <= 1'b1;
          word_index_q     <= word_index_q + 3'd1;
          if (word_index_q == (with_data_q ? 3'd3 : 3'd2)) begin
            completion_eop <= 1'b1;
            state_q        <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Request fields
  // Every group below loads under one condition of the state machine above,
  // through a gate of its own.
  logic receive_word;
  logic request_kind_enable;
  logic requester_enable;
  logic request_target_enable;
  logic request_data_enable;
  logic request_kind_clk;
  logic requester_clk;
  logic request_target_clk;
  logic request_data_clk;

  assign receive_word          = (state_q == RECEIVE) && local_valid;
  assign request_kind_enable   = receive_word && local_sop;
  assign requester_enable      = receive_word && (word_index_q == 3'd1);
  assign request_target_enable = receive_word && (word_index_q == 3'd2);
  assign request_data_enable   = receive_word && (word_index_q == 3'd3);

  psw_clock_gate u_gate_request_kind (
    .clk         (clk),
    .enable      (request_kind_enable),
    .test_enable (scan_en),
    .gated_clk   (request_kind_clk)
  );

  always_ff @(posedge request_kind_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write      <= 1'b0;
      request_type0      <= 1'b0;
      request_poisoned   <= 1'b0;
      request_class      <= '0;
      request_attributes <= '0;
      source_q           <= '0;
      config_q           <= 1'b0;
    end else begin
      request_write      <= local_data[30];
      request_type0      <= !local_data[24];
      request_poisoned   <= local_data[14];
      request_class      <= local_data[22:20];
      request_attributes <= {local_data[18], local_data[13:12]};
      source_q           <= local_source;
      config_q           <= local_config;
    end
  end

  psw_clock_gate u_gate_requester (
    .clk         (clk),
    .enable      (requester_enable),
    .test_enable (scan_en),
    .gated_clk   (requester_clk)
  );

  always_ff @(posedge requester_clk or negedge rst_n) begin
    if (!rst_n) begin
      requester_id        <= '0;
      request_tag         <= '0;
      request_byte_enable <= '0;
    end else begin
      requester_id        <= local_data[31:16];
      request_tag         <= local_data[15:8];
      request_byte_enable <= local_data[3:0];
    end
  end

  psw_clock_gate u_gate_request_target (
    .clk         (clk),
    .enable      (request_target_enable),
    .test_enable (scan_en),
    .gated_clk   (request_target_clk)
  );

  always_ff @(posedge request_target_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_bus      <= '0;
      request_device   <= '0;
      request_function <= '0;
      request_register <= '0;
    end else begin
      request_bus      <= local_data[31:24];
      request_device   <= local_data[23:19];
      request_function <= local_data[18:16];
      request_register <= local_data[11:2];
    end
  end

  psw_clock_gate u_gate_request_data (
    .clk         (clk),
    .enable      (request_data_enable),
    .test_enable (scan_en),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_data <= '0;
    end else begin
      request_data <= local_data;
    end
  end

  // Access to the configuration space
  logic access_enable;
  logic access_clk;

  assign access_enable = (state_q == DECODE) && !unsupported;

  psw_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write       <= 1'b0;
      access_header      <= '0;
      access_register    <= '0;
      access_byte_enable <= '0;
      access_data        <= '0;
      access_bus         <= '0;
      access_device      <= '0;
    end else begin
      access_write       <= request_write;
      access_header      <= request_header;
      access_register    <= request_register;
      access_byte_enable <= request_byte_enable;
      access_data        <= {request_data[7:0], request_data[15:8], request_data[23:16], request_data[31:24]};
      access_bus         <= request_bus;
      access_device      <= request_device;
    end
  end

  // Completion fields
  logic access_answered;
  logic completer_id_enable;
  logic completion_data_enable;
  logic read_data_clk;
  logic completer_id_clk;
  logic completion_data_clk;

  assign access_answered        = (state_q == ACCESS) && access_done;
  assign completer_id_enable    = ((state_q == DECODE) && unsupported) || access_answered;
  assign completion_data_enable = ((state_q == LAUNCH) && (launch_wait_q == 3'd0)) || (state_q == STREAM);

  psw_clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (access_answered),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= access_read_data;
    end
  end

  psw_clock_gate u_gate_completer_id (
    .clk         (clk),
    .enable      (completer_id_enable),
    .test_enable (scan_en),
    .gated_clk   (completer_id_clk)
  );

  always_ff @(posedge completer_id_clk or negedge rst_n) begin
    if (!rst_n) begin
      completer_id_q <= '0;
    end else if (state_q == DECODE) begin
      completer_id_q <= header_id(source_q, upstream_bus, upstream_device, upstream_secondary);
    end else begin
      completer_id_q <= header_id(access_header, upstream_bus, upstream_device, upstream_secondary);
    end
  end

  psw_clock_gate u_gate_completion_data (
    .clk         (clk),
    .enable      (completion_data_enable),
    .test_enable (scan_en),
    .gated_clk   (completion_data_clk)
  );

  always_ff @(posedge completion_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_data <= '0;
    end else if (state_q == STREAM) begin
      completion_data <= completion_word[word_index_q[1:0]];
    end else begin
      completion_data <= completion_word[0];
    end
  end

  // Hazards
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      grant_while_offering: assert (grant == '0 || state_q == OFFER);
      stream_while_receiving: assert (!local_valid || state_q == RECEIVE);
    end
  end

endmodule
