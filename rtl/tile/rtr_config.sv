// Configuration packet decoder, tile registers and read responses.
module rtr_config
  import rtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_early,       // synchronized pin reset, ahead of the tree
  input  logic                  scan_en,
  input  logic                  enable,            // tables cleared and partitions ready

  input  logic                  cfg_valid,
  output logic                  cfg_ready,
  input  logic [63:0]           cfg_data,
  input  logic                  cfg_last,
  output logic                  cfg_rsp_valid,
  output logic [63:0]           cfg_rsp_data,

  output logic                  offer_valid,
  output logic                  offer_urgent,
  output logic [RING_WIDTH-1:0] offer_flit,
  input  logic                  offer_grant,
  input  logic                  response_valid,
  input  logic [63:0]           response_data,
  input  logic                  done_valid,

  output logic                  read_request,
  output logic [7:0]            read_group,
  input  logic                  read_issue,
  input  logic [63:0]           read_data,

  input  logic                  ntf_accepted,
  input  logic [TIME_WIDTH-1:0] time_now,
  output logic [2:0]            ewma_shift
);

  typedef enum logic [3:0] {
    ST_HEADER,
    ST_WRITE_DATA,
    ST_ROUTE_A,
    ST_ROUTE_B,
    ST_SEND_B,
    ST_WAIT_RESPONSE,
    ST_WAIT_DONE,
    ST_CONG_READ,
    ST_CONG_RESPONSE,
    ST_DROP
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        consume;
  logic        accept;

  logic        pin_header;                         // the next flit at the pins starts a packet
  logic [3:0]  pin_op;                             // opcode of the packet at the pins
  logic        push;
  logic        reply_flit;
  logic        outstanding;
  logic        outstanding_next;

  logic [3:0]  head_op;
  logic [2:0]  head_target;
  logic [7:0]  head_address;

  logic [2:0]  packet_target;
  logic [7:0]  packet_address;
  logic        packet_load;
  logic [63:0] word_a;
  logic        word_a_load;
  logic        word_a_clk;

  logic        malformed;
  logic        tile_write;
  logic        tile_read;
  logic [63:0] tile_value;

  logic [31:0] ntf_count;
  logic [31:0] error_count;
  logic        ntf_count_clk;
  logic        error_count_clk;

  logic        response_load;
  logic [63:0] response_next;
  logic        response_clk;

  // INPUT BUFFER
  rtr_skid_buffer #(
    .WIDTH (65)
  ) u_input (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .accept      (accept),
    .in_valid    (cfg_valid),
    .in_ready    (cfg_ready),
    .in_data     ({cfg_last, cfg_data}),
    .out_valid   (head_valid),
    .out_ready   (consume),
    .out_data    ({head_last, head_data})
  );

  assign head_op      = head_data[C_OP +: 4];
  assign head_target  = head_data[C_TARGET +: 3];
  assign head_address = head_data[C_ADDR +: 8];

  // DECODER
  always_comb begin
    state_next   = state;
    consume      = 1'b0;
    malformed    = 1'b0;
    packet_load  = 1'b0;
    word_a_load  = 1'b0;
    tile_write   = 1'b0;
    tile_read    = 1'b0;
    offer_valid  = 1'b0;
    offer_urgent = 1'b0;
    offer_flit   = '0;
    read_request = 1'b0;

    case (state)
      ST_HEADER: begin
        if (head_valid) begin
          offer_flit[R_TYPE +: 3] = FLIT_REG_RD;
          offer_flit[R_PART +: 2] = head_target[1:0];
          offer_flit[R_ADDR +: 8] = head_address;
          case (head_op)
            OP_REG_WR: begin
              malformed   = head_last || (head_target > TARGET_TILE);
              packet_load = !malformed;
              consume     = 1'b1;
              if (!malformed) begin
                state_next = ST_WRITE_DATA;
              end
            end
            OP_REG_RD: begin
              malformed = !head_last || (head_target > TARGET_TILE);
              if (malformed || head_target == TARGET_TILE) begin
                tile_read = !malformed;
                consume   = 1'b1;
              end
              else begin
                offer_valid = 1'b1;
                consume     = offer_grant;
                if (offer_grant) begin
                  state_next = ST_WAIT_RESPONSE;
                end
              end
            end
            OP_ROUTE_WR: begin
              malformed   = head_last || (head_target >= TARGET_TILE);
              packet_load = !malformed;
              consume     = 1'b1;
              if (!malformed) begin
                state_next = ST_ROUTE_A;
              end
            end
            OP_CONG_RD: begin
              malformed   = !head_last || (head_target != TARGET_TILE);
              packet_load = !malformed;
              consume     = 1'b1;
              if (!malformed) begin
                state_next = ST_CONG_READ;
              end
            end
            default: begin
              malformed = 1'b1;
              consume   = 1'b1;
            end
          endcase
          if (malformed && !head_last) begin
            state_next = ST_DROP;
          end
        end
      end

      ST_WRITE_DATA: begin
        if (head_valid) begin
          offer_flit[R_TYPE +: 3] = FLIT_REG_WR;
          offer_flit[R_PART +: 2] = packet_target[1:0];
          offer_flit[R_ADDR +: 8] = packet_address;
          offer_flit[R_DATA +: 64] = head_data;
          if (!head_last) begin
            malformed  = 1'b1;
            consume    = 1'b1;
            state_next = ST_DROP;
          end
          else if (packet_target == TARGET_TILE) begin
            tile_write = 1'b1;
            consume    = 1'b1;
            state_next = ST_HEADER;
          end
          else begin
            offer_valid = 1'b1;
            consume     = offer_grant;
            if (offer_grant) begin
              state_next = ST_HEADER;
            end
          end
        end
      end

      ST_ROUTE_A: begin
        if (head_valid) begin
          consume     = 1'b1;
          malformed   = head_last;
          word_a_load = !head_last;
          state_next  = head_last ? ST_HEADER : ST_ROUTE_B;
        end
      end

      // Word A goes out only once word B has been seen to end the packet, and
      // B follows in the next slot, so the partition never stages half an entry.
      ST_ROUTE_B: begin
        if (head_valid) begin
          offer_flit[R_TYPE +: 3] = FLIT_ROUTE_A;
          offer_flit[R_PART +: 2] = packet_target[1:0];
          offer_flit[R_ADDR +: 8] = packet_address;
          offer_flit[R_DATA +: 64] = word_a;
          if (!head_last) begin
            malformed  = 1'b1;
            consume    = 1'b1;
            state_next = ST_DROP;
          end
          else begin
            offer_valid = 1'b1;
            if (offer_grant) begin
              state_next = ST_SEND_B;
            end
          end
        end
      end

      ST_SEND_B: begin
        offer_flit[R_TYPE +: 3] = FLIT_ROUTE_B;
        offer_flit[R_PART +: 2] = packet_target[1:0];
        offer_flit[R_ADDR +: 8] = packet_address;
        offer_flit[R_DATA +: 64] = head_data;
        offer_valid  = 1'b1;
        offer_urgent = 1'b1;
        consume      = offer_grant;
        if (offer_grant) begin
          state_next = ST_WAIT_DONE;
        end
      end

      ST_WAIT_RESPONSE: begin
        if (response_valid) begin
          state_next = ST_HEADER;
        end
      end

      ST_WAIT_DONE: begin
        if (done_valid) begin
          state_next = ST_HEADER;
        end
      end

      ST_CONG_READ: begin
        read_request = 1'b1;
        if (read_issue) begin
          state_next = ST_CONG_RESPONSE;
        end
      end

      ST_CONG_RESPONSE: begin
        state_next = ST_HEADER;
      end

      ST_DROP: begin
        if (head_valid) begin
          consume = 1'b1;
          if (head_last) begin
            state_next = ST_HEADER;
          end
        end
      end

      default: begin
        state_next = ST_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ST_HEADER;
    end
    else begin
      state <= state_next;
    end
  end

  // OUTSTANDING READ OR ROUTE WRITE
  // The packets are followed at the pins, so cfg_ready falls in the cycle after
  // the last flit of a read or route write, and rises once the decoder has
  // drained the buffer and is back at a header.
  assign push = cfg_valid && cfg_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_header <= 1'b1;
    end
    else if (push) begin
      pin_header <= cfg_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push && pin_header) begin
      pin_op <= cfg_data[C_OP +: 4];
    end
  end

  assign reply_flit = push && cfg_last
                   && (pin_header ? (cfg_data[C_OP +: 4] == OP_REG_RD || cfg_data[C_OP +: 4] == OP_CONG_RD)
                                  : (pin_op == OP_ROUTE_WR));
  assign outstanding_next = reply_flit || (outstanding && !(state == ST_HEADER && !head_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 1'b0;
    end
    else begin
      outstanding <= outstanding_next;
    end
  end

  assign accept = enable && !outstanding_next;

  // PACKET REGISTERS
  always_ff @(posedge clk) begin
    if (packet_load) begin
      packet_target  <= head_target;
      packet_address <= head_address;
    end
  end

  rtr_clock_gate u_word_a_gate (
    .clk     (clk),
    .enable  (word_a_load),
    .scan_en (scan_en),
    .gclk    (word_a_clk)
  );

  always_ff @(posedge word_a_clk) begin
    word_a <= head_data;
  end

  assign read_group = packet_address;

  // TILE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      ewma_shift <= 3'd2;
    end
    else if (tile_write && packet_address == TREG_EWMA) begin
      ewma_shift <= head_data[2:0];
    end
  end

  rtr_clock_gate u_ntf_count_gate (
    .clk     (clk),
    .enable  (reset || ntf_accepted),
    .scan_en (scan_en),
    .gclk    (ntf_count_clk)
  );

  always_ff @(posedge ntf_count_clk) begin
    ntf_count <= reset ? 32'd0 : ntf_count + 32'd1;
  end

  rtr_clock_gate u_error_count_gate (
    .clk     (clk),
    .enable  (reset || malformed),
    .scan_en (scan_en),
    .gclk    (error_count_clk)
  );

  always_ff @(posedge error_count_clk) begin
    error_count <= reset ? 32'd0 : error_count + 32'd1;
  end

  always_comb begin
    case (head_address)
      TREG_ID:        tile_value = 64'(TILE_ID);
      TREG_EWMA:      tile_value = 64'(ewma_shift);
      TREG_NTF_COUNT: tile_value = 64'(ntf_count);
      TREG_CFG_ERR:   tile_value = 64'(error_count);
      TREG_TIME:      tile_value = 64'(time_now);
      default:        tile_value = 64'd0;
    endcase
  end

  // RESPONSE
  always_comb begin
    response_load = 1'b0;
    response_next = tile_value;
    if (tile_read) begin
      response_load = 1'b1;
    end
    else if (state == ST_WAIT_RESPONSE && response_valid) begin
      response_load = 1'b1;
      response_next = response_data;
    end
    else if (state == ST_CONG_RESPONSE) begin
      response_load = 1'b1;
      response_next = read_data;
    end
  end

  rtr_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (response_load),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cfg_rsp_data <= response_next;
  end

  always_ff @(posedge clk) begin
    cfg_rsp_valid <= !reset && !reset_early && response_load;
  end

endmodule
