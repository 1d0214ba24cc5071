// Hash and distribution stage for both west lanes.
// The quad at each skid head is hashed to a slice and moved into the lane's
// distribution register when that slice has a credit. The two markers of a
// flush move together, once both are at their skid heads and every slice has
// two credits. When both lanes need the last credit of a slice, the lane that
// lost the previous such conflict goes first. Both skid entries are hashed
// before the head is selected, and every credit count is prepared for each
// spend, because the take decision ends the longest path of the cycle.
module quad_distributor (
  input              clk,
  input              reset_n,
  input              scan_en,
  input      [25:0]  cfg_hash,
  input              rast_head_quad,
  input              rast_head_marker,
  input      [261:0] rast_head,
  input      [67:0]  rast_entry_keys,
  input              rast_read_pointer,
  input              rast_accepted,
  output             rast_take,
  input              ray_head_quad,
  input              ray_head_marker,
  input      [261:0] ray_head,
  input      [67:0]  ray_entry_keys,
  input              ray_read_pointer,
  input              ray_accepted,
  output             ray_take,
  input      [3:0]   in_credit,
  output reg [3:0]   in_rast_valid,
  output reg         in_rast_marker,
  output reg [261:0] in_rast_quad,
  output reg [3:0]   in_ray_valid,
  output reg         in_ray_marker,
  output reg [261:0] in_ray_quad,
  output reg [31:0]  quad_count
);

  reg  [3:0]  credit_return;
  reg  [15:0] credit;
  reg         ray_first;

  wire [1:0]  rast_slice;
  wire [1:0]  ray_slice;
  wire [3:0]  rast_select;
  wire [3:0]  ray_select;
  wire [3:0]  rast_need;
  wire [3:0]  ray_need;
  wire [3:0]  credit_one;
  wire [3:0]  credit_two;
  wire        markers_fit;
  wire        rast_fits;
  wire        ray_fits;
  wire        both_fit;
  wire        lanes_conflict;
  wire        rast_load;
  wire        ray_load;
  wire        rast_clock;
  wire        ray_clock;

  genvar slice;

  // Slice hash
  function [1:0] slice_of;
    input [33:0]  fields;
    input [25:0]  hash;
    reg   [33:0]  key;
    integer       group;
    begin
      key = {fields[33:24], fields[23:10] & hash[13:0], fields[9:0] & hash[23:14]};
      slice_of = hash[25:24];
      for (group = 0; group < 17; group = group + 1) begin
        slice_of = slice_of ^ key[2*group +: 2];
      end
    end
  endfunction

  assign rast_slice = rast_read_pointer ? slice_of(rast_entry_keys[67:34], cfg_hash)
                                        : slice_of(rast_entry_keys[33:0], cfg_hash);
  assign ray_slice = ray_read_pointer ? slice_of(ray_entry_keys[67:34], cfg_hash)
                                      : slice_of(ray_entry_keys[33:0], cfg_hash);
  assign rast_select = 4'b0001 << rast_slice;
  assign ray_select = 4'b0001 << ray_slice;

  // Credits needed by each lane
  assign rast_need = rast_head_marker ? 4'b1111 : (rast_head_quad ? rast_select : 4'b0000);
  assign ray_need = ray_head_marker ? 4'b1111 : (ray_head_quad ? ray_select : 4'b0000);

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_credit_level
      assign credit_one[slice] = credit[4*slice +: 4] != 4'd0;
      assign credit_two[slice] = credit[4*slice+1 +: 3] != 3'd0;
    end
  endgenerate

  // Flush markers
  // Neither marker leaves alone. Sent in one cycle, the two sit next to each
  // other in every slice's FIFO, so no quad behind either of them can reach a
  // directory that has taken only one.
  assign markers_fit = rast_head_marker & ray_head_marker & (&credit_two);

  // Lane arbitration
  assign rast_fits = (rast_head_quad & ~|(rast_select & ~credit_one)) | markers_fit;
  assign ray_fits = (ray_head_quad & ~|(ray_select & ~credit_one)) | markers_fit;
  assign both_fit = ~|(rast_select & ray_select & ~credit_two);
  assign lanes_conflict = rast_fits & ray_fits & ~both_fit;
  assign rast_take = rast_fits & ~(lanes_conflict & ray_first);
  assign ray_take = ray_fits & ~(lanes_conflict & ~ray_first);

  always @(posedge clk) begin
    if (!reset_n) begin
      ray_first <= 1'b0;
    end else if (lanes_conflict) begin
      ray_first <= ~ray_first;
    end
  end

  // Credit counters
  always @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 4'd0;
    end else begin
      credit_return <= in_credit;
    end
  end

  // The checks wait for a first reset, since the registers hold arbitrary
  // values before it in a simulation that fills them at random.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_credit
      wire [3:0] credit_kept;
      wire [3:0] credit_less_one;
      wire [3:0] credit_less_two;

      assign credit_kept = credit[4*slice +: 4] + {3'd0, credit_return[slice]};
      assign credit_less_one = credit_kept - 4'd1;
      assign credit_less_two = credit_kept - 4'd2;

      always @(posedge clk) begin
        if (!reset_n) begin
          credit[4*slice +: 4] <= 4'd8;
        end else begin
          case ({rast_take & rast_need[slice], ray_take & ray_need[slice]})
            2'b00:   credit[4*slice +: 4] <= credit_kept;
            2'b11:   credit[4*slice +: 4] <= credit_less_two;
            default: credit[4*slice +: 4] <= credit_less_one;
          endcase
        end
      end

      // A slice returns at most the credits it was given
      always @(posedge clk) begin
        if (reset_n && reset_seen) begin
          assert (credit[4*slice +: 4] <= 4'd8);
        end
      end
    end
  endgenerate

  // Distribution register, valid and marker bits
  assign rast_load = rast_take & rast_head_quad;
  assign ray_load = ray_take & ray_head_quad;

  always @(posedge clk) begin
    if (!reset_n) begin
      in_rast_valid <= 4'd0;
      in_rast_marker <= 1'b0;
      in_ray_valid <= 4'd0;
      in_ray_marker <= 1'b0;
    end else begin
      in_rast_valid <= rast_load ? rast_select : 4'd0;
      in_rast_marker <= rast_take & rast_head_marker;
      in_ray_valid <= ray_load ? ray_select : 4'd0;
      in_ray_marker <= ray_take & ray_head_marker;
    end
  end

  // Distribution register, quad buses
  clock_gate u_rast_gate (
    .clk         (clk),
    .enable      (rast_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (rast_clock)
  );

  clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (ray_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (ray_clock)
  );

  always @(posedge rast_clock) begin
    in_rast_quad <= rast_head;
  end

  always @(posedge ray_clock) begin
    in_ray_quad <= ray_head;
  end

  // Quads taken at the west port
  always @(posedge clk) begin
    if (!reset_n) begin
      quad_count <= 32'd0;
    end else begin
      quad_count <= quad_count + {31'd0, rast_accepted} + {31'd0, ray_accepted};
    end
  end

endmodule
