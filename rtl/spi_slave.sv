// SPI mode 0 frame logic in the spi_clk domain
//
// A frame is 32 bits, MSB first: read bit, 7-bit address, 8 turnaround bits
// and 16 data bits. The bit counter, shifter and MISO register are cleared
// asynchronously whenever spi_cs_n is high, because spi_clk only runs inside
// frames and could never release a synchronized reset in time. Requests reach
// the register file as toggles with the address and data held next to them,
// and those are cleared by rst_n alone.
module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // held requests for the register file
  output logic        write_toggle,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,
  output logic        read_toggle,
  output logic [6:0]  read_address,
  input  logic [15:0] read_data
);

  logic frame_rst_n;
  logic request_rst_n;

  // shift mode holds both resets inactive
  assign frame_rst_n = (rst_n & ~spi_cs_n) | test_mode;
  assign request_rst_n = rst_n | test_mode;

  // frame logic
  logic [5:0]  bit_count;
  logic [14:0] shift;
  logic [7:0]  command;
  logic [15:0] read_shift;
  logic        miso_q;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
      command <= '0;
      read_shift <= '0;
    end else begin
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 1'b1;
      end
      shift <= {shift[13:0], spi_mosi};
      if (bit_count == 6'd7) begin
        command <= {shift[6:0], spi_mosi};
      end

      // The register file has held its answer since a few core cycles after
      // the eighth bit, so it is taken here as stable data.
      if (bit_count == 6'd15) begin
        read_shift <= read_data;
      end else if (bit_count >= 6'd16) begin
        read_shift <= {read_shift[14:0], 1'b0};
      end
    end
  end

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
    end else if (command[7] && bit_count >= 6'd16 && bit_count <= 6'd31) begin
      miso_q <= read_shift[15];
    end else begin
      miso_q <= 1'b0;
    end
  end

  assign spi_miso = miso_q & ~spi_cs_n;

  // read request after the address
  always_ff @(posedge spi_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      read_toggle <= 1'b0;
      read_address <= '0;
    end else if (bit_count == 6'd7 && shift[6]) begin
      read_toggle <= ~read_toggle;
      read_address <= {shift[5:0], spi_mosi};
    end
  end

  // write request on the 32nd bit
  always_ff @(posedge spi_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      write_toggle <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else if (bit_count == 6'd31 && !command[7]) begin
      write_toggle <= ~write_toggle;
      write_address <= command[6:0];
      write_data <= {shift[14:0], spi_mosi};
    end
  end

endmodule
