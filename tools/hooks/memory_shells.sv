// Memory macros as recorders for equiv_release.sh: each one registers the pins
// that its macro acts on at every edge with the enable high, for an inner box.

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic        write_toggle;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        read_toggle;
  logic [6:0]  read_addr;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      write_toggle <= !write_toggle;
      write_addr   <= waddr_in;
      write_data   <= wdata_in;
      write_mask   <= wmask_in;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_toggle <= !read_toggle;
      read_addr   <= raddr_in;
    end
  end

  fakeregfile_128x64_pins u_pins (
    .write_toggle (write_toggle),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_toggle  (read_toggle),
    .read_addr    (read_addr),
    .rdata_out    (rdata_out)
  );

endmodule

module fakeregfile_128x64_pins (
  input  logic        write_toggle,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_toggle,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata_out
);
endmodule

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic         toggle;
  logic         write;
  logic [5:0]   addr;
  logic [255:0] data;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      toggle <= !toggle;
      write  <= we_in;
      addr   <= addr_in;
      data   <= wd_in;
    end
  end

  fakeram7_64x256_pins u_pins (
    .toggle (toggle),
    .write  (write),
    .addr   (addr),
    .data   (data),
    .rd_out (rd_out)
  );

endmodule

module fakeram7_64x256_pins (
  input  logic         toggle,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] data,
  output logic [255:0] rd_out
);
endmodule

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic         toggle;
  logic         write;
  logic [7:0]   addr;
  logic [255:0] data;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      toggle <= !toggle;
      write  <= we_in;
      addr   <= addr_in;
      data   <= wd_in;
    end
  end

  fakeram7_256x256_pins u_pins (
    .toggle (toggle),
    .write  (write),
    .addr   (addr),
    .data   (data),
    .rd_out (rd_out)
  );

endmodule

module fakeram7_256x256_pins (
  input  logic         toggle,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] data,
  output logic [255:0] rd_out
);
endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic         toggle;
  logic         write;
  logic [7:0]   addr;
  logic [127:0] data;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      toggle <= !toggle;
      write  <= we_in;
      addr   <= addr_in;
      data   <= wd_in;
    end
  end

  fakeram_256x128_pins u_pins (
    .toggle (toggle),
    .write  (write),
    .addr   (addr),
    .data   (data),
    .rd_out (rd_out)
  );

endmodule

module fakeram_256x128_pins (
  input  logic         toggle,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] data,
  output logic [127:0] rd_out
);
endmodule
