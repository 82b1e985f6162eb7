// Detail requests and returns

module tpg_detail_request (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         result_valid,
  input  wire [4:0]   first_address,
  input  wire [4:0]   second_address,
  input  wire [15:0]  result_tags,
  input  wire         result_parity,
  output wire [3:0]   det_req_valid,
  output wire [15:0]  det_req_tag,
  output wire [11:0]  det_req_group,
  output wire [3:0]   det_req_slot,
  input  wire [3:0]   det_ret_valid,
  input  wire [3:0]   det_ret_slot,
  input  wire [111:0] det_ret_codes,
  input  wire         read_parity,
  output wire [27:0]  detail_first,
  output wire [27:0]  detail_second
);

  wire         same_slice = (first_address[4:3] == second_address[4:3]);
  reg          second_deferred;
  wire [15:0]  buffer_hit;
  wire [111:0] return_codes;
  wire [111:0] buffer_data;

  genvar s;
  genvar b;

  // Send rank 1 a cycle late when it shares a slice with rank 0
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_deferred <= 1'b0;
    end else begin
      second_deferred <= result_valid && same_slice;
    end
  end

  generate
    for (s = 0; s < 4; s = s + 1) begin : slice_request
      localparam [1:0] SLICE = s;

      wire       take_first = result_valid && (first_address[4:3] == SLICE);
      wire       take_second = (second_address[4:3] == SLICE) && ((result_valid && !same_slice) || second_deferred);
      wire       push = take_first || take_second;
      reg        request_valid;
      reg        request_slot;
      reg  [2:0] request_group;
      reg        valid;
      reg        slot;
      reg  [2:0] group;
      reg  [3:0] tag;
      reg  [7:0] order;
      reg  [2:0] order_write;
      reg  [2:0] order_read;
      wire       return_clk;
      reg        return_valid;
      reg        return_slot;
      reg [27:0] codes;
      wire       head;

      // Register the request
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          request_valid <= 1'b0;
          request_slot <= 1'b0;
          request_group <= 3'd0;
        end else begin
          request_valid <= push;
          request_slot <= !take_first;
          request_group <= take_first ? first_address[2:0] : second_address[2:0];
        end
      end

      // Distribute it to the slice
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          slot <= 1'b0;
          group <= 3'd0;
          tag <= 4'd0;
        end else begin
          valid <= request_valid;
          slot <= request_slot;
          group <= request_group;
          tag <= result_tags[4*s +: 4];
        end
      end

      assign det_req_valid[s] = valid;
      assign det_req_slot[s] = slot;
      assign det_req_group[3*s +: 3] = group;
      assign det_req_tag[4*s +: 4] = tag;

      // Queue the crossing parity of each request, because a slice returns in its own request order only
      // Eight entries hold every request that can still wait for its return.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          order <= 8'd0;
          order_write <= 3'd0;
        end else if (push) begin
          order[order_write] <= result_parity;
          order_write <= order_write + 3'd1;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          order_read <= 3'd0;
        end else if (return_valid) begin
          order_read <= order_read + 3'd1;
        end
      end

      assign head = order[order_read];

      // Register the return where it arrives
      tpg_clock_gate u_return_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(det_ret_valid[s]),
        .scan_en(scan_en),
        .gated_clk(return_clk)
      );

      always @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
          return_slot <= 1'b0;
          codes <= 28'd0;
        end else begin
          return_slot <= det_ret_slot[s];
          codes <= det_ret_codes[28*s +: 28];
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          return_valid <= 1'b0;
        end else begin
          return_valid <= det_ret_valid[s];
        end
      end

      assign return_codes[28*s +: 28] = codes;
      assign buffer_hit[4*s +: 4] = {4{return_valid}} & {head && return_slot, head && !return_slot, !head && return_slot, !head && !return_slot};
    end
  endgenerate

  // Collect the details by crossing parity and slot
  // Two crossings are enough, since the next crossing of the same parity never returns before beat 2 has taken the details.
  generate
    for (b = 0; b < 4; b = b + 1) begin : detail_buffer
      wire       enable = buffer_hit[b] || buffer_hit[4+b] || buffer_hit[8+b] || buffer_hit[12+b];
      wire       gated_clk;
      reg [27:0] data;

      tpg_clock_gate u_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          data <= 28'd0;
        end else begin
          data <= ({28{buffer_hit[b]}} & return_codes[27:0])
                | ({28{buffer_hit[4+b]}} & return_codes[55:28])
                | ({28{buffer_hit[8+b]}} & return_codes[83:56])
                | ({28{buffer_hit[12+b]}} & return_codes[111:84]);
        end
      end

      assign buffer_data[28*b +: 28] = data;
    end
  endgenerate

  assign detail_first = read_parity ? buffer_data[83:56] : buffer_data[27:0];
  assign detail_second = read_parity ? buffer_data[111:84] : buffer_data[55:28];

endmodule
