// Bin power

module sde_power (
  input  logic               clk,
  input  logic signed [21:0] in_re,
  input  logic signed [21:0] in_im,
  output logic [43:0]        out_power
);

  localparam int SLICE_BITS = 7;

  logic signed [21:0] re;
  logic signed [21:0] im;
  logic signed [7:0]  re_slice [3];
  logic signed [7:0]  im_slice [3];
  logic signed [15:0] re_product [6];
  logic signed [15:0] im_product [6];
  logic signed [17:0] group_sum [5];
  logic [43:0]        total;

  // Register the bin
  always_ff @(posedge clk) begin
    re <= in_re;
    im <= in_im;
  end

  // Cut each part into a signed top slice and two unsigned 7-bit slices
  assign re_slice[0] = {1'b0, re[6:0]};
  assign re_slice[1] = {1'b0, re[13:7]};
  assign re_slice[2] = re[21:14];
  assign im_slice[0] = {1'b0, im[6:0]};
  assign im_slice[1] = {1'b0, im[13:7]};
  assign im_slice[2] = im[21:14];

  // Slice products: 00, 01, 11, 02, 12, 22
  always_ff @(posedge clk) begin
    re_product[0] <= re_slice[0] * re_slice[0];
    re_product[1] <= re_slice[0] * re_slice[1];
    re_product[2] <= re_slice[1] * re_slice[1];
    re_product[3] <= re_slice[0] * re_slice[2];
    re_product[4] <= re_slice[1] * re_slice[2];
    re_product[5] <= re_slice[2] * re_slice[2];
    im_product[0] <= im_slice[0] * im_slice[0];
    im_product[1] <= im_slice[0] * im_slice[1];
    im_product[2] <= im_slice[1] * im_slice[1];
    im_product[3] <= im_slice[0] * im_slice[2];
    im_product[4] <= im_slice[1] * im_slice[2];
    im_product[5] <= im_slice[2] * im_slice[2];
  end

  // Sum the terms of equal weight 2^(7k) over both parts
  always_ff @(posedge clk) begin
    group_sum[0] <= 18'(re_product[0]) + 18'(im_product[0]);
    group_sum[1] <= (18'(re_product[1]) + 18'(im_product[1])) <<< 1;
    group_sum[2] <= 18'(re_product[2]) + 18'(im_product[2]) + ((18'(re_product[3]) + 18'(im_product[3])) <<< 1);
    group_sum[3] <= (18'(re_product[4]) + 18'(im_product[4])) <<< 1;
    group_sum[4] <= 18'(re_product[5]) + 18'(im_product[5]);
  end

  // I^2 + Q^2, which is below 2^43, so the sum can wrap at 44 bits
  assign total = (44'(group_sum[4]) <<< (4 * SLICE_BITS))
               + (44'(group_sum[3]) <<< (3 * SLICE_BITS))
               + (44'(group_sum[2]) <<< (2 * SLICE_BITS))
               + (44'(group_sum[1]) <<< SLICE_BITS)
               + 44'(group_sum[0]);

  always_ff @(posedge clk) begin
    out_power <= total;
  end

endmodule
