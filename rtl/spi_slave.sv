// SPI slave

module spi_slave (
  input  logic        clock,
  input  logic        chip_reset_n,
  input  logic        frame_reset_n,
  input  logic        select_n,
  input  logic        frame_epoch,
  output logic        epoch_seen,
  input  logic        mosi,
  output logic        miso,

  // Register access
  output logic [6:0]  read_address,
  input  logic [15:0] read_data,
  output logic        write_request,
  output logic [6:0]  write_address,
  output logic [15:0] write_data
);

  localparam logic [4:0] COMMAND_EDGES = 5'd8;
  localparam logic [4:0] LAST_DATA_EDGE = 5'd24;
  localparam logic [4:0] FRAME_EDGES = 5'd25;

  logic [4:0]  edge_count;
  logic [4:0]  edges_before;
  logic        selected;
  logic [7:0]  command;
  logic [15:0] shift;
  logic        read;
  logic        command_done;
  logic        data_phase;
  logic        last_data_edge;

  // Count rising edges in the frame
  // spi_cs_n is sampled on each edge like spi_mosi, and an edge taken while it
  // is high counts for nothing. The core toggles frame_epoch a few core cycles
  // after spi_cs_n rises, once it has seen that this slave took the epoch
  // before, so the first edge of the next frame restarts the count however many
  // frames without edges came between. Nothing here is cleared when spi_cs_n
  // rises, which may happen together with the last edge of a frame.
  assign selected = !select_n;
  assign edges_before = frame_epoch != epoch_seen ? 5'd0 : edge_count;

  always_ff @(posedge clock or negedge chip_reset_n) begin
    if (!chip_reset_n) begin
      edge_count <= '0;
      epoch_seen <= 1'b0;
    end else if (selected) begin
      edge_count <= edges_before == FRAME_EDGES ? FRAME_EDGES : edges_before + 1'b1;
      epoch_seen <= frame_epoch;
    end
  end

  // Decode the edge being taken
  assign command_done = selected && edges_before == COMMAND_EDGES;
  assign data_phase = selected && edges_before >= COMMAND_EDGES && edges_before < LAST_DATA_EDGE;
  assign last_data_edge = selected && edges_before == LAST_DATA_EDGE - 1'b1;

  // Shift in the command byte
  always_ff @(posedge clock) begin
    if (selected && edges_before < COMMAND_EDGES) begin
      command <= {command[6:0], mosi};
    end
  end

  assign read = command[7];
  assign read_address = command[6:0];

  // Shift write data in and read data out
  // Edge 9 is the turnaround bit of a read. It loads the register value, whose
  // bit 15 leaves on spi_miso after that edge.
  always_ff @(posedge clock) begin
    if (command_done && read) begin
      shift <= {read_data[14:0], 1'b0};
    end else if (data_phase) begin
      shift <= {shift[14:0], mosi};
    end
  end

  // Drive spi_miso after each rising edge
  always_ff @(posedge clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      miso <= 1'b0;
    end else if (command_done && read) begin
      miso <= read_data[15];
    end else if (data_phase && read) begin
      miso <= shift[15];
    end else begin
      miso <= 1'b0;
    end
  end

  // Hand a complete write to the core
  always_ff @(posedge clock or negedge chip_reset_n) begin
    if (!chip_reset_n) begin
      write_request <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else if (last_data_edge && !read) begin
      write_request <= !write_request;
      write_address <= command[6:0];
      write_data <= {shift[14:0], mosi};
    end
  end

endmodule
