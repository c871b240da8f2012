// AXI read address of one cache line
//
// A fill request passes four registered stages: the key, the base and stride
// of its reference and plane, the row product beside base plus line column,
// and the final sum in the AR register. One request is in flight at a time.
// Addresses are kept in units of 64 bytes, so bits 5:0 of axi_araddr are zero.
module obmc_axi_read_address (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic test_enable,

  input  logic start,
  input  logic [1:0] start_id,
  input  logic [27:0] start_key,
  output logic busy,

  input  logic [33:0] cfg_base [7][3],
  input  logic [9:0] cfg_stride [7][2],
  input  logic [10:0] cfg_axi_attr,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [39:0] axi_araddr,
  output logic [1:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arlock,
  output logic [3:0] axi_arcache,
  output logic [2:0] axi_arprot,
  output logic [3:0] axi_arqos
);

  logic key_valid;
  logic operand_valid;
  logic sum_valid;
  logic address_valid;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      operand_valid <= 1'b0;
      sum_valid <= 1'b0;
      address_valid <= 1'b0;
    end else begin
      key_valid <= start;
      operand_valid <= key_valid;
      sum_valid <= operand_valid;
      address_valid <= sum_valid | (address_valid & ~axi_arready);
    end
  end

  assign busy = key_valid | operand_valid | sum_valid | address_valid;

  // Key of the request. The reference and plane are kept as one select bit
  // per base register, because they fan out to the 44 bits of every operand.
  logic [1:0] key_id;
  logic [20:0] key_select;
  logic [20:0] start_select;
  logic [13:0] key_row;
  logic [8:0] key_column;
  logic key_clk;

  obmc_clock_gate u_key_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(key_clk)
  );

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      for (int p = 0; p < 3; p++) begin
        start_select[3 * r + p] = start_key[27:25] == 3'(r) && start_key[24:23] == 2'(p);
      end
    end
  end

  always_ff @(posedge key_clk) begin
    key_id <= start_id;
    key_select <= start_select;
    key_row <= start_key[22:9];
    key_column <= start_key[8:0];
  end

  // Base and stride of the reference and plane
  logic [1:0] operand_id;
  logic [33:0] operand_base;
  logic [9:0] operand_stride;
  logic [13:0] operand_row;
  logic [8:0] operand_column;
  logic operand_clk;
  logic [33:0] select_base;
  logic [9:0] select_stride;

  always_comb begin
    select_base = 34'd0;
    select_stride = 10'd0;
    for (int r = 0; r < 7; r++) begin
      for (int p = 0; p < 3; p++) begin
        select_base = select_base | ({34{key_select[3 * r + p]}} & cfg_base[r][p]);
        select_stride = select_stride | ({10{key_select[3 * r + p]}} & cfg_stride[r][p != 0]);
      end
    end
  end

  obmc_clock_gate u_operand_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_id <= key_id;
    operand_base <= select_base;
    operand_stride <= select_stride;
    operand_row <= key_row;
    operand_column <= key_column;
  end

  // Row offset and base plus line column
  logic [1:0] sum_id;
  logic [23:0] sum_product;
  logic [33:0] sum_base;
  logic sum_clk;

  obmc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_id <= operand_id;
    sum_product <= operand_row * operand_stride;
    sum_base <= operand_base + 34'(operand_column);
  end

  // AR register
  logic [33:0] line_address;
  logic address_clk;

  obmc_clock_gate u_address_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    axi_arid <= sum_id;
    line_address <= sum_base + 34'(sum_product);
  end

  // Valid falls in the cycle the core reset is asserted
  assign axi_arvalid = address_valid & ~port_reset;
  assign axi_araddr = {line_address, 6'b000000};
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arlock = 1'b0;
  assign axi_arcache = cfg_axi_attr[3:0];
  assign axi_arprot = cfg_axi_attr[6:4];
  assign axi_arqos = cfg_axi_attr[10:7];

endmodule
