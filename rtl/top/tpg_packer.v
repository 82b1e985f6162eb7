// Frame packer

module tpg_packer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         crossing_first,
  input  wire         crossing_apply,
  input  wire [7:0]   module_id_staged,
  input  wire         result_valid,
  input  wire [111:0] result_entries,
  input  wire [3:0]   result_tag,
  input  wire [3:0]   result_misaligned,
  input  wire [27:0]  detail_first,
  input  wire [27:0]  detail_second,
  output wire         read_parity,
  output reg  [63:0]  frame_data,
  output reg          frame_valid,
  output reg          frame_first
);

  // Load beat 0 twelve cycles after the sort result, so that beat 2 takes the details in the cycle after the latest return is collected
  localparam PACK_WAIT = 12;

  reg  [7:0]           module_id_in_force;
  wire [63:0]          module_id_table;
  reg  [2:0]           table_write;
  reg  [2:0]           table_read;
  wire [7:0]           crossing_module_id;
  reg  [2:0]           queue_write;
  reg  [2:0]           queue_read;
  wire [599:0]         queue_data;
  reg  [119:0]         queue_head;
  reg  [PACK_WAIT-1:0] pack_wait;
  wire                 load_beat0;
  reg                  frame_second;
  reg  [7:0]           frame_count;
  wire [191:0]         frame;
  wire                 frame_clk;

  genvar e;

  // Keep the module ID of each crossing until its frame
  // Eight entries suffice because at most seven more crossings start before a crossing's frame is sent.
  assign crossing_module_id = crossing_apply ? module_id_staged : module_id_in_force;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      module_id_in_force <= 8'd0;
    end else if (crossing_apply) begin
      module_id_in_force <= module_id_staged;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 3'd0;
    end else if (crossing_first) begin
      table_write <= table_write + 3'd1;
    end
  end

  // Write each entry under its own decoded enable
  generate
    for (e = 0; e < 8; e = e + 1) begin : id_entry
      reg [7:0] id;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          id <= 8'd0;
        end else if (crossing_first && table_write == e) begin
          id <= crossing_module_id;
        end
      end

      assign module_id_table[8*e +: 8] = id;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= 3'd0;
    end else if (load_beat0) begin
      table_read <= table_read + 3'd1;
    end
  end

  // Queue the sorted entries
  // Five entries suffice because at most four more crossings are sorted while a frame waits for its details.
  generate
    for (e = 0; e < 5; e = e + 1) begin : queue_entry
      wire        gated_clk;
      reg [119:0] data;

      tpg_clock_gate u_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(result_valid && (queue_write == e)),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          data <= 120'd0;
        end else begin
          data <= {result_tag, result_misaligned, result_entries};
        end
      end

      assign queue_data[120*e +: 120] = data;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
    end else if (result_valid) begin
      queue_write <= (queue_write == 3'd4) ? 3'd0 : queue_write + 3'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 3'd0;
    end else if (frame_second) begin
      queue_read <= (queue_read == 3'd4) ? 3'd0 : queue_read + 3'd1;
    end
  end

  always @* begin
    case (queue_read)
      3'd1: queue_head = queue_data[239:120];
      3'd2: queue_head = queue_data[359:240];
      3'd3: queue_head = queue_data[479:360];
      3'd4: queue_head = queue_data[599:480];
      default: queue_head = queue_data[119:0];
    endcase
  end

  // Time the three beats
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_wait <= {PACK_WAIT{1'b0}};
      frame_first <= 1'b0;
      frame_second <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      pack_wait <= {pack_wait[PACK_WAIT-2:0], result_valid};
      frame_first <= load_beat0;
      frame_second <= frame_first;
      frame_valid <= load_beat0 || frame_first || frame_second;
    end
  end

  assign load_beat0 = pack_wait[PACK_WAIT-1];

  // Count frames
  // The count has already advanced during beats 1 and 2, so its LSB equals the sorter's parity of the crossing.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 8'd0;
    end else if (load_beat0) begin
      frame_count <= frame_count + 8'd1;
    end
  end

  assign read_parity = frame_count[0];

  // Assemble the frame and send it
  assign frame = {module_id_table[8*table_read +: 8], queue_head[119:112], frame_count, queue_head[111:0], detail_first, detail_second};

  tpg_clock_gate u_frame_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_beat0 || frame_first || frame_second),
    .scan_en(scan_en),
    .gated_clk(frame_clk)
  );

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_data <= 64'd0;
    end else if (load_beat0) begin
      frame_data <= frame[191:128];
    end else if (frame_first) begin
      frame_data <= frame[127:64];
    end else begin
      frame_data <= frame[63:0];
    end
  end

endmodule
