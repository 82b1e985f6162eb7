// Configuration copy and apply

module tpg_config_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       ring_rst_n,
  input  wire       update_flag,
  input  wire [7:0] module_id,
  input  wire       crossing_start,
  output wire       crossing_accept,
  output wire       crossing_apply,
  output reg        cfg_copy,
  output reg  [7:0] module_id_staged
);

  wire       update_flag_sync;
  reg        update_flag_seen;
  reg        ring_live;
  reg        copy_requested;
  reg  [3:0] copy_age;
  reg        copy_pending;
  reg        config_active;

  // Bring the update flag into clk
  tpg_sync2 u_update_sync (
    .clk(clk),
    .rst_n(ring_rst_n),
    .d(update_flag),
    .q(update_flag_sync)
  );

  // Reset the flag detector with the ring alone, so that rst_n never makes a false change
  always @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_flag_seen <= 1'b0;
    end else begin
      update_flag_seen <= update_flag_sync;
    end
  end

  // Request copies in either reset and in the first cycle after both end
  wire live_rst_n = rst_n && ring_rst_n;

  always @(posedge clk or negedge live_rst_n) begin
    if (!live_rst_n) begin
      ring_live <= 1'b0;
    end else begin
      ring_live <= 1'b1;
    end
  end

  // Request a copy
  wire copy_request = !ring_live || (update_flag_sync != update_flag_seen);

  // Sample the request in one register
  // A ring reset raises the request at any time in a cycle. The copy, the count and the apply all
  // decide from this register, so that no two of them can see the request differently.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_requested <= 1'b0;
    end else begin
      copy_requested <= copy_request;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_copy <= 1'b0;
    end else begin
      cfg_copy <= copy_requested;
    end
  end

  // Count cycles since the last request
  // Eight counted cycles put cfg_apply at the slices nine cycles after their copy, and the first apply after rst_n on a beat 0 in cycle 12.
  wire copy_settled = (copy_age == 4'd8);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_age <= 4'd0;
    end else if (copy_requested) begin
      copy_age <= 4'd0;
    end else if (!copy_settled) begin
      copy_age <= copy_age + 4'd1;
    end
  end

  // Accept nothing after rst_n until the first apply
  // A copy requested in the cycle of an apply goes first and restarts the count. Its cfg_copy
  // would otherwise reach the staging registers before the slices take them into use.
  wire apply_ready = copy_pending && copy_settled && !copy_requested;

  assign crossing_apply = crossing_start && apply_ready;
  assign crossing_accept = crossing_start && (config_active || apply_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
    end else if (copy_requested) begin
      copy_pending <= 1'b1;
    end else if (crossing_apply) begin
      copy_pending <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_active <= 1'b0;
    end else if (crossing_apply) begin
      config_active <= 1'b1;
    end
  end

  // Stage the module ID with the slices' copy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      module_id_staged <= 8'd0;
    end else if (cfg_copy) begin
      module_id_staged <= module_id;
    end
  end

endmodule
