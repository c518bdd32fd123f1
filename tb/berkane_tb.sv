`timescale 1ns/1ps

module berkane_tb;

  // IMAGE, LINK AND CLOCKS
  localparam int WIDTH = 320;
  localparam int HEIGHT = 240;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int LINE_BYTES = WIDTH * 6;
  localparam int BLANKING_LINES = 4;
  localparam real HOST_PERIOD = 20.0;
  localparam real SPI_PERIOD = 50.0;
  localparam int FAST_BYTE_HALF_PS = 6250;
  localparam int SLOW_BYTE_HALF_PS = 25000;
  localparam bit [5:0] SETTLE = 6'd20;

  // REGISTER MAP
  localparam int REG_ID = 'h0000;
  localparam int REG_LANES = 'h0001;
  localparam int REG_CONTROL = 'h0002;
  localparam int REG_STATUS = 'h0003;
  localparam int REG_IRQ_ENABLE = 'h0004;
  localparam int REG_FILTER = 'h0005;
  localparam int REG_CRC_COUNT = 'h0006;
  localparam int REG_FRAME_COUNT = 'h0007;
  localparam int REG_CRC_ROWS = 'h0010;
  localparam int VST_TABLE = 'h0100;
  localparam int WEIGHT_TABLE = 'h0200;
  localparam int IVST_TABLE = 'h0300;
  localparam bit [31:0] CHIP_ID = 32'h424E4C4D;

  localparam bit [31:0] CONTROL_ENABLE = 32'h0000_0001;
  localparam bit [31:0] CONTROL_RX_RESET = 32'h0000_0002;
  localparam bit [31:0] CONTROL_OUT_RESET = 32'h0000_0004;
  localparam bit [31:0] CONTROL_CORE_RESET = 32'h0000_0008;
  localparam bit [31:0] CONTROL_PHY_ENABLE = 32'h0000_0010;
  localparam bit [31:0] CONTROL_SETTLE = {18'd0, SETTLE, 8'd0};

  localparam int CRC_ERROR = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int HEADER_ERROR = 2;
  localparam int WORD_COUNT_ERROR = 3;
  localparam int SHORT_LINE = 4;
  localparam int OVERFLOW = 5;
  localparam int SOT_ERROR = 6;
  localparam int FRAME_ABORT = 7;
  localparam int EARLY_FRAME_END = 8;
  localparam int EXTRA_LINE = 9;
  localparam int FRAME_DONE = 10;
  localparam int OUTPUT_DROPPED = 11;
  localparam bit [31:0] STATUS_ALL = 32'h0000_0FFF;

  // CSI-2 DATA TYPES
  localparam bit [7:0] DT_FRAME_START = 8'h00;
  localparam bit [7:0] DT_FRAME_END = 8'h01;
  localparam bit [7:0] DT_LINE_START = 8'h02;
  localparam bit [7:0] DT_EMBEDDED = 8'h12;
  localparam bit [7:0] DT_RAW10 = 8'h2B;
  localparam bit [7:0] DT_RAW12 = 8'h2C;

  // LINE FAULTS
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_ECC_SINGLE = 2;
  localparam int FAULT_ECC_DOUBLE = 3;
  localparam int FAULT_WORD_COUNT = 4;
  localparam int FAULT_SHORT = 5;
  localparam int FAULT_SOT = 6;
  localparam int FAULT_EARLY_END = 7;
  localparam int FAULT_OVERFLOW = 8;

  // PACKETS SENT AFTER A LINE
  localparam int EXTRA_NONE = 0;
  localparam int EXTRA_OTHER_CHANNEL = 1;
  localparam int EXTRA_EMBEDDED = 2;
  localparam int EXTRA_RAW10 = 3;
  localparam int EXTRA_LINE_START = 4;

  // PINS
  reg clk_core = 1'b0;
  reg clk_host = 1'b0;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg rst_n = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [3:0] scan_in = 4'd0;
  wire spi_miso;
  wire irq;
  wire [11:0] vid_data;
  wire vid_fval;
  wire vid_lval;
  wire vid_clk;
  wire [3:0] scan_out;
  wire dphy_d0_p;
  wire dphy_d0_n;
  wire dphy_d1_p;
  wire dphy_d1_n;
  wire dphy_ck_p;
  wire dphy_ck_n;
  wire dphy_rext;
  wire [1:0] dphy_vdda;
  wire [1:0] dphy_vssa;

  berkane_chip dut (
    .clk_core(clk_core),
    .clk_host(clk_host),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .irq(irq),
    .vid_data(vid_data),
    .vid_fval(vid_fval),
    .vid_lval(vid_lval),
    .vid_clk(vid_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dphy_d0_p(dphy_d0_p),
    .dphy_d0_n(dphy_d0_n),
    .dphy_d1_p(dphy_d1_p),
    .dphy_d1_n(dphy_d1_n),
    .dphy_ck_p(dphy_ck_p),
    .dphy_ck_n(dphy_ck_n),
    .dphy_rext(dphy_rext),
    .dphy_vdda(dphy_vdda),
    .dphy_vssa(dphy_vssa)
  );

  // RESULT
  bit failed = 1'b0;
  event never;

  // $finish ends the run only after this time step, so the caller is parked here.
  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s (at %0.3f us)", message, $realtime / 1000.0);
    failed = 1'b1;
    $finish;
    @(never);
  endtask

  // CLOCKS
  real core_period = 8.695;
  real core_high;
  real core_low;
  longint core_cycle = 0;
  bit core_clock_stopped = 1'b0;

  initial begin
    string test;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %0.3f ns", core_period);

    // In test mode the receiver takes the D-PHY's bytes on clk_core, so clk_core runs at the
    // byte clock's period. Both start at time 0, so their rising edges coincide and each byte
    // is stable for a whole clk_core cycle before it is sampled.
    if ($value$plusargs("test=%s", test) && test == "test_mode") begin
      core_period = 2.0 * FAST_BYTE_HALF_PS / 1000.0;
      $display("core clock period %0.3f ns in test mode", core_period);
    end

    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      if (core_clock_stopped)
        wait (!core_clock_stopped);
      #(core_low);
      if (test_mode) begin
        sample_fall_half();
        video_edge_time = $realtime;
      end
      clk_core = 1'b1;
      #(core_high);
      if (test_mode) begin
        sample_rise_half();
        video_edge_time = $realtime;
      end
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // Each half of the edge-aligned DDR eye is sampled at its end, just before the next edge
  // of the video clock, inside the clock process to save the simulator an event per edge.
  // The video clock is clk_host, and clk_core in test mode.
  real video_edge_time = 0.0;

  initial begin
    forever begin
      #(HOST_PERIOD / 2.0);
      if (!test_mode) begin
        sample_fall_half();
        video_edge_time = $realtime;
      end
      clk_host = 1'b1;
      #(HOST_PERIOD / 2.0);
      if (!test_mode) begin
        sample_rise_half();
        video_edge_time = $realtime;
      end
      clk_host = 1'b0;
    end
  end

  // Sleep through most of the distance, then step the last few cycles.
  task automatic wait_core_cycle(input longint target);
    if (target - core_cycle > 4)
      #(real'(target - core_cycle - 3) * core_period);
    while (core_cycle < target)
      @(posedge clk_core);
  endtask

  // The clock stops for no time at a falling edge and goes on at the new period.
  task automatic set_core_period(input real period);
    core_clock_stopped = 1'b1;
    @(negedge clk_core);
    core_period = period;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    core_clock_stopped = 1'b0;
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // WATCHDOG
  real watchdog_limit = 2.0e6;

  initial begin
    forever begin
      #(50000.0);
      if ($realtime > watchdog_limit)
        fail($sformatf("watchdog: run still busy after %0.1f us", watchdog_limit / 1000.0));
    end
  end

  // CASE FILES
  // Bit 48 marks a word that no file line has filled.
  bit [48:0] frame_words [0:2*PIXELS-1];
  bit [48:0] expect_words [0:2*PIXELS-1];
  bit [48:0] register_words [0:4095];
  string case_name;

  task automatic load_words(input string path, input bit is_expect, input int image);
    int base;
    base = image * PIXELS;
    for (int i = 0; i < PIXELS; i++) begin
      if (is_expect)
        expect_words[base + i] = {1'b1, 48'd0};
      else
        frame_words[base + i] = {1'b1, 48'd0};
    end
    if (is_expect)
      $readmemh(path, expect_words, base, base + PIXELS - 1);
    else
      $readmemh(path, frame_words, base, base + PIXELS - 1);
    for (int i = 0; i < PIXELS; i++) begin
      if ((is_expect ? expect_words[base + i][48] : frame_words[base + i][48]) == 1'b1)
        fail($sformatf("%s holds fewer than %0d pixels", path, PIXELS));
    end
  endtask

  task automatic load_case(input string name, input int images);
    string directory;
    case_name = name;
    directory = {"tests/cases/", name};
    for (int image = 0; image < images; image++) begin
      load_words($sformatf("%s/frame%0d.hex", directory, image), 1'b0, image);
      load_words($sformatf("%s/expect%0d.hex", directory, image), 1'b1, image);
    end
    for (int i = 0; i < 4096; i++)
      register_words[i] = {1'b1, 48'd0};
    $readmemh({directory, "/regs.hex"}, register_words);
    if (name == "workload")
      check_reference_line();
  endtask

  function automatic bit [47:0] input_pixel(input int image, input int row, input int column);
    return frame_words[image * PIXELS + row * WIDTH + column][47:0];
  endfunction

  function automatic bit [47:0] expected_pixel(input int image, input int row, input int column);
    return expect_words[image * PIXELS + row * WIDTH + column][47:0];
  endfunction

  // CSI-2 PACKETS
  function automatic bit [7:0] header_ecc(input bit [23:0] header);
    bit [7:0] ecc;
    ecc = 8'd0;
    ecc[0] = ^(header & 24'hF12CB7);
    ecc[1] = ^(header & 24'hF2555B);
    ecc[2] = ^(header & 24'h749A6D);
    ecc[3] = ^(header & 24'hB8E38E);
    ecc[4] = ^(header & 24'hDF03F0);
    ecc[5] = ^(header & 24'hEFFC00);
    return ecc;
  endfunction

  function automatic bit [15:0] payload_crc(input dphy_feed::burst_t bytes, input int first, input int count);
    bit [15:0] crc;
    bit feedback;
    crc = 16'hFFFF;
    for (int i = first; i < first + count; i++) begin
      for (int b = 0; b < 8; b++) begin
        feedback = crc[0] ^ bytes[i][b];
        crc = crc >> 1;
        if (feedback)
          crc = crc ^ 16'h8408;
      end
    end
    return crc;
  endfunction

  function automatic void put_header(inout dphy_feed::burst_t packet, input bit [7:0] identifier, input bit [15:0] field);
    packet[0] = identifier;
    packet[1] = field[7:0];
    packet[2] = field[15:8];
    packet[3] = header_ecc({field, identifier});
  endfunction

  function automatic dphy_feed::burst_t short_packet(input bit [7:0] identifier, input bit [15:0] field);
    dphy_feed::burst_t packet;
    packet = new[4];
    put_header(packet, identifier, field);
    return packet;
  endfunction

  // RAW12: two samples in three bytes, upper bits first, both low nibbles in the third
  function automatic dphy_feed::burst_t long_packet(input bit [7:0] identifier, input int count, input int image, input int row);
    dphy_feed::burst_t packet;
    bit [47:0] pixel;
    bit [15:0] crc;
    int position;
    packet = new[count + 6];
    put_header(packet, identifier, count[15:0]);
    for (int column = 0; column < WIDTH; column++) begin
      pixel = input_pixel(image, row, column);
      position = 4 + 6 * column;
      if (position + 6 <= count + 4) begin
        packet[position] = pixel[11:4];
        packet[position + 1] = pixel[23:16];
        packet[position + 2] = {pixel[15:12], pixel[3:0]};
        packet[position + 3] = pixel[35:28];
        packet[position + 4] = pixel[47:40];
        packet[position + 5] = {pixel[39:36], pixel[27:24]};
      end else begin
        for (int i = 0; i < count + 4 - position; i++)
          packet[position + i] = pixel[8*i +: 8];
      end
    end
    crc = payload_crc(packet, 4, count);
    packet[count + 4] = crc[7:0];
    packet[count + 5] = crc[15:8];
    return packet;
  endfunction

  function automatic dphy_feed::burst_t raw12_line(input int image, input int row);
    return long_packet(DT_RAW12, LINE_BYTES, image, row);
  endfunction

  // Known-answer vectors for the payload CRC, as printed in the CSI-2 text
  task automatic check_packet_builder();
    dphy_feed::burst_t vector;
    bit [7:0] first [24] = '{8'hFF, 8'h00, 8'h00, 8'h02, 8'hB9, 8'hDC, 8'hF3, 8'h72, 8'hBB, 8'hD4, 8'hB8, 8'h5A,
                            8'hC8, 8'h75, 8'hC2, 8'h7C, 8'h81, 8'hF8, 8'h05, 8'hDF, 8'hFF, 8'h00, 8'h00, 8'h01};
    bit [7:0] second [24] = '{8'hFF, 8'h00, 8'h00, 8'h00, 8'h1E, 8'hF0, 8'h1E, 8'hC7, 8'h4F, 8'h82, 8'h78, 8'hC5,
                             8'h82, 8'hE0, 8'h8C, 8'h70, 8'hD2, 8'h3C, 8'h78, 8'hE9, 8'hFF, 8'h00, 8'h00, 8'h01};
    vector = new[24];
    foreach (first[i])
      vector[i] = first[i];
    if (payload_crc(vector, 0, 24) != 16'h00F0)
      fail("payload CRC misses the first known-answer vector");
    foreach (second[i])
      vector[i] = second[i];
    if (payload_crc(vector, 0, 24) != 16'hE569)
      fail("payload CRC misses the second known-answer vector");
  endtask

  // The reference stream holds FS, the RAW12 packet of workload frame 0 row 0 and FE, a byte a line.
  bit [8:0] reference_bytes [0:4095];

  task automatic check_reference_line();
    dphy_feed::burst_t line;
    dphy_feed::burst_t start;
    dphy_feed::burst_t finish;
    int count;
    for (int i = 0; i < 4096; i++)
      reference_bytes[i] = 9'h100;
    $readmemh("tests/cases/csi/line0.hex", reference_bytes);
    count = 0;
    while (count < 4096 && reference_bytes[count][8] == 1'b0)
      count++;
    if (count != 4 + LINE_BYTES + 6 + 4)
      fail($sformatf("tests/cases/csi/line0.hex holds %0d bytes, not FS, one RAW12 line and FE", count));
    start = short_packet(DT_FRAME_START, {reference_bytes[2][7:0], reference_bytes[1][7:0]});
    line = raw12_line(0, 0);
    finish = short_packet(DT_FRAME_END, {reference_bytes[count - 2][7:0], reference_bytes[count - 3][7:0]});
    for (int i = 0; i < 4; i++) begin
      if (start[i] != reference_bytes[i][7:0])
        fail($sformatf("frame start byte %0d: built %02h, reference %02h", i, start[i], reference_bytes[i][7:0]));
      if (finish[i] != reference_bytes[count - 4 + i][7:0])
        fail($sformatf("frame end byte %0d: built %02h, reference %02h", i, finish[i], reference_bytes[count - 4 + i][7:0]));
    end
    for (int i = 0; i < line.size(); i++) begin
      if (line[i] != reference_bytes[4 + i][7:0])
        fail($sformatf("RAW12 packet byte %0d: built %02h, reference %02h", i, line[i], reference_bytes[4 + i][7:0]));
    end
    $display("packet builder matches tests/cases/csi/line0.hex");
  endtask

  // LINK DRIVER
  int line_period;
  int slot_cycles;
  int lanes;
  int line_fault [0:HEIGHT+15];
  int line_extra [0:HEIGHT+15];
  bit back_to_back = 1'b0;
  longint next_frame_cycle = 0;
  longint fault_cycle = 0;
  longint row_cycle = 0;
  bit [15:0] frame_number = 16'd0;

  task automatic clear_faults();
    for (int row = 0; row <= HEIGHT + 15; row++) begin
      line_fault[row] = FAULT_NONE;
      line_extra[row] = EXTRA_NONE;
    end
    back_to_back = 1'b0;
  endtask

  task automatic push_burst(input dphy_feed::burst_t burst);
    dphy_feed::bursts.push_back(burst);
  endtask

  task automatic send_extra(input int kind, input int image, input int row);
    case (kind)
      EXTRA_OTHER_CHANNEL: push_burst(long_packet({2'b01, DT_RAW12[5:0]}, LINE_BYTES, image, (row + 7) % HEIGHT));
      EXTRA_EMBEDDED: push_burst(long_packet(DT_EMBEDDED, 96, image, row));
      EXTRA_RAW10: push_burst(long_packet(DT_RAW10, 1600, image, row));
      EXTRA_LINE_START: push_burst(short_packet(DT_LINE_START, row[15:0] + 16'd1));
      default: ;
    endcase
  endtask

  // Rows past the last image row repeat the image from its top.
  task automatic send_frame(input int image, input int rows, input bit frame_end);
    longint start;
    dphy_feed::burst_t packet;
    int row_image;
    wait_core_cycle(next_frame_cycle);
    start = core_cycle;
    frame_number = frame_number + 16'd1;
    push_burst(short_packet(DT_FRAME_START, frame_number));
    for (int row = 0; row < rows; row++) begin
      if (!back_to_back)
        wait_core_cycle(start + longint'(row) * line_period);
      row_cycle = core_cycle;
      row_image = row % HEIGHT;
      packet = raw12_line(image, row_image);
      if (line_fault[row] != FAULT_NONE)
        fault_cycle = core_cycle;
      case (line_fault[row])
        FAULT_CRC: packet[LINE_BYTES + 4] = packet[LINE_BYTES + 4] ^ 8'h01;
        FAULT_ECC_SINGLE: packet[1] = packet[1] ^ 8'h08;
        FAULT_ECC_DOUBLE: begin
          packet[1] = packet[1] ^ 8'h08;
          packet[2] = packet[2] ^ 8'h01;
        end
        FAULT_WORD_COUNT: packet = long_packet(DT_RAW12, LINE_BYTES - 3, image, row_image);
        FAULT_SHORT: packet = new[1001](packet);
        FAULT_SOT: dphy_feed::sot_error = 1'b1;
        default: ;
      endcase
      push_burst(packet);
      send_extra(line_extra[row], image, row_image);
    end
    if (frame_end) begin
      if (!back_to_back && rows > 0 && line_fault[rows] == FAULT_EARLY_END)
        fault_cycle = core_cycle;
      push_burst(short_packet(DT_FRAME_END, frame_number));
    end
    next_frame_cycle = start + longint'(rows + BLANKING_LINES) * longint'(line_period);
  endtask

  task automatic wait_link_idle();
    while (!dphy_feed::idle())
      #(100.0);
  endtask

  // SPI MASTER
  real last_write_edge = 0.0;

  // Mode 0: MOSI changes while SCK is low, both sides sample on the rising edge.
  task automatic spi_access(input bit read, input int address, input bit [31:0] data, input int cut, output bit [31:0] result);
    bit [55:0] frame_bits;
    int cycles;
    frame_bits = read ? {1'b1, address[14:0], 40'd0} : {1'b0, address[14:0], data, 8'd0};
    cycles = read ? 56 : 48;
    if (test_mode) begin
      test_mode_access(read, address, frame_bits, cycles, result);
      return;
    end
    result = 32'd0;
    if (spi_miso !== 1'b0)
      fail("spi_miso is not 0 while spi_cs_n is high");
    spi_cs_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      if (cut >= 0 && i == cut)
        break;
      spi_mosi = frame_bits[55 - i];
      #(SPI_PERIOD / 2.0);
      spi_sck = 1'b1;
      if (read && i >= 24)
        result = {result[30:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b outside the read data phase (bit %0d of %s 0x%04h)", spi_miso, i, read ? "a read of" : "a write to", address));
      if (i == cycles - 1 && !read)
        last_write_edge = $realtime;
      #(SPI_PERIOD / 2.0);
      spi_sck = 1'b0;
    end
    #(SPI_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);
  endtask

  // In test mode clk_core clocks the SPI logic in place of spi_sck, and only rst_n clears its
  // frame count, so every access starts with a chip reset released while clk_core is low.
  task automatic test_mode_access(input bit read, input int address, input bit [55:0] frame_bits, input int cycles,
                                  output bit [31:0] result);
    result = 32'd0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk_core);
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      spi_mosi = frame_bits[55 - i];
      @(posedge clk_core);
      if (read && i >= 24)
        result = {result[30:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b outside the read data phase in test mode (bit %0d of %s 0x%04h)",
                       spi_miso, i, read ? "a read of" : "a write to", address));
      @(negedge clk_core);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    repeat (8) @(negedge clk_core);
  endtask

  task automatic spi_write(input int address, input bit [31:0] data);
    bit [31:0] unused;
    spi_access(1'b0, address, data, -1, unused);
  endtask

  task automatic spi_read(input int address, output bit [31:0] data);
    spi_access(1'b1, address, 32'd0, -1, data);
  endtask

  task automatic check_register(input int address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic check_status(input bit [31:0] expected, input string what);
    check_register(REG_STATUS, expected, {"STATUS ", what});
  endtask

  task automatic clear_status();
    spi_write(REG_STATUS, STATUS_ALL);
  endtask

  // REGISTER SHADOW
  bit [31:0] shadow [int];

  function automatic bit [31:0] field_mask(input int address);
    if (address >= VST_TABLE && address < VST_TABLE + 32)
      return 32'h0003_FFFF;
    if (address >= WEIGHT_TABLE && address < WEIGHT_TABLE + 64)
      return 32'h0000_00FF;
    if (address >= IVST_TABLE && address < IVST_TABLE + 32)
      return 32'h000F_FFFF;
    if (address == REG_FILTER)
      return 32'h0000_FF0F;
    if (address == REG_IRQ_ENABLE)
      return 32'h0000_0FFF;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic reset_shadow();
    shadow.delete();
    for (int i = 0; i < 32; i++) begin
      shadow[VST_TABLE + i] = {14'd0, 10'(32 * i), 8'd16};
      shadow[IVST_TABLE + i] = {12'd0, 12'(128 * i), 8'd32};
    end
    for (int i = 0; i < 64; i++)
      shadow[WEIGHT_TABLE + i] = 32'(255 - 4 * i);
    shadow[REG_FILTER] = 32'h0000_FF04;
  endtask

  task automatic write_case_registers();
    int i;
    bit [15:0] address;
    i = 0;
    forever begin
      if (i >= 4096 || register_words[i][48])
        fail({"regs.hex of case ", case_name, " has no end word"});
      address = register_words[i][47:32];
      if (address == 16'hFFFF)
        break;
      spi_write(int'(address), register_words[i][31:0]);
      if (shadow.exists(int'(address)))
        shadow[int'(address)] = register_words[i][31:0] & field_mask(int'(address));
      i++;
    end
  endtask

  task automatic check_tables(input string what);
    for (int i = 0; i < 32; i++)
      check_register(VST_TABLE + i, shadow[VST_TABLE + i], {"VST_TABLE ", what});
    for (int i = 0; i < 64; i++)
      check_register(WEIGHT_TABLE + i, shadow[WEIGHT_TABLE + i], {"WEIGHT_TABLE ", what});
    for (int i = 0; i < 32; i++)
      check_register(IVST_TABLE + i, shadow[IVST_TABLE + i], {"IVST_TABLE ", what});
    check_register(REG_FILTER, shadow[REG_FILTER], {"FILTER ", what});
  endtask

  // OUTPUT CAPTURE
  typedef struct {
    int id;
    int image;
    int min_lines;
    int max_lines;
  } frame_expect_t;

  frame_expect_t expected_frames[$];
  frame_expect_t current_frame;
  int next_expect_id = 0;
  bit capture_enabled = 1'b0;
  bit output_reset_window = 1'b0;
  bit resync = 1'b0;
  bit frame_open = 1'b0;
  bit line_active = 1'b0;
  bit rise_in_line = 1'b0;
  bit prev_lval = 1'b0;
  bit prev_fval = 1'b0;
  int line_index = 0;
  int line_cycle = 0;
  bit [11:0] tap0;
  bit [11:0] tap1;
  bit [11:0] tap2;
  longint host_cycle = 0;
  longint fval_rise_cycle = 0;
  longint lval_fall_cycle = 0;
  longint first_line_core = 0;
  longint last_line_core = 0;
  int frames_opened = 0;
  int frames_closed = 0;
  int closed_lines [int];
  longint closed_core [int];
  bit closed_cut [int];
  real pixel_cycles [$];

  function automatic int expect_frame(input int image, input int min_lines, input int max_lines);
    frame_expect_t entry;
    entry.id = next_expect_id;
    entry.image = image;
    entry.min_lines = min_lines;
    entry.max_lines = max_lines;
    next_expect_id++;
    expected_frames.push_back(entry);
    return entry.id;
  endfunction

  task automatic close_frame(input bit cut);
    closed_lines[current_frame.id] = line_index;
    closed_core[current_frame.id] = core_cycle;
    closed_cut[current_frame.id] = cut;
    if (!cut && line_index == HEIGHT)
      pixel_cycles.push_back(real'(last_line_core - first_line_core) / real'((HEIGHT - 1) * WIDTH));
    frame_open = 1'b0;
    line_active = 1'b0;
    frames_closed++;
  endtask

  // Inside a reset window the output may stop anywhere, so the frame is closed as cut.
  task automatic violation(input string message);
    if (output_reset_window) begin
      if (frame_open)
        close_frame(1'b1);
      resync = 1'b1;
      line_active = 1'b0;
    end else begin
      fail(message);
    end
  endtask

  task automatic open_frame();
    if (expected_frames.size() == 0) begin
      violation("vid_fval rose, but no frame is due at the output");
    end else begin
      current_frame = expected_frames.pop_front();
      frame_open = 1'b1;
      line_active = 1'b0;
      line_index = 0;
      fval_rise_cycle = host_cycle;
      frames_opened++;
    end
  endtask

  task automatic sample_rise(input bit lval, input bit fval, input bit [11:0] data);
    host_cycle++;
    rise_in_line = 1'b0;

    if (!capture_enabled || (resync && !(lval == 1'b0 && fval == 1'b0))) begin
      prev_lval = lval;
      prev_fval = fval;
      return;
    end
    resync = 1'b0;

    // frame start
    if (fval && !prev_fval) begin
      if (lval)
        violation("vid_lval is high when vid_fval rises");
      else
        open_frame();
    end
    if (!resync && frame_open && line_index == 0 && !line_active && host_cycle == fval_rise_cycle + 1 && !lval)
      violation("vid_lval does not rise one host cycle after vid_fval");

    // line start
    if (!resync && lval && !prev_lval) begin
      if (!fval || !frame_open)
        violation("vid_lval rises outside vid_fval");
      else if (line_index >= current_frame.max_lines)
        violation($sformatf("line %0d starts, but the frame has no more lines to send", line_index));
      else begin
        line_active = 1'b1;
        line_cycle = 0;
        if (line_index == 0)
          first_line_core = core_cycle;
        last_line_core = core_cycle;
      end
    end

    // pixel cycles
    if (!resync && line_active && lval) begin
      if (line_cycle == 2 * WIDTH) begin
        violation($sformatf("vid_lval stays high past %0d host cycles in row %0d", 2 * WIDTH, line_index));
      end else begin
        if (line_cycle % 2 == 0)
          tap0 = data;
        else
          tap2 = data;
        rise_in_line = 1'b1;
        line_cycle++;
      end
    end

    // line end
    if (!resync && line_active && !lval) begin
      if (line_cycle != 2 * WIDTH) begin
        violation($sformatf("vid_lval high for %0d host cycles in row %0d, not %0d", line_cycle, line_index, 2 * WIDTH));
      end else begin
        line_active = 1'b0;
        line_index++;
        lval_fall_cycle = host_cycle;
      end
    end

    // frame end
    if (!resync && frame_open && current_frame.min_lines == HEIGHT && line_index == HEIGHT && fval
        && host_cycle > lval_fall_cycle + 1)
      violation("vid_fval stays high after the last line of a frame");
    if (!resync && frame_open && !fval && prev_fval) begin
      if (lval)
        violation("vid_fval falls while vid_lval is high");
      else if (current_frame.min_lines == HEIGHT && host_cycle != lval_fall_cycle + 1)
        violation("vid_fval does not fall one host cycle after the last vid_lval");
      else if (line_index < current_frame.min_lines || line_index > current_frame.max_lines)
        violation($sformatf("frame closed after %0d lines, expected %0d to %0d", line_index, current_frame.min_lines, current_frame.max_lines));
      else
        close_frame(1'b0);
    end

    prev_lval = lval;
    prev_fval = fval;
  endtask

  task automatic sample_fall(input bit [11:0] data);
    bit [47:0] got;
    bit [47:0] expected;
    int column;
    if (!rise_in_line)
      return;
    rise_in_line = 1'b0;
    if (line_cycle % 2 == 1) begin
      tap1 = data;
    end else begin
      column = line_cycle / 2 - 1;
      got = {data, tap2, tap1, tap0};
      expected = expected_pixel(current_frame.image, line_index, column);
      if (got !== expected) begin
        if (output_reset_window)
          violation("pixel cut by a reset");
        else
          fail($sformatf("pixel mismatch in %s image %0d row %0d column %0d: expected %012h, got %012h",
                         case_name, current_frame.image, line_index, column, expected, got));
      end
    end
  endtask

  task automatic check_data_outside_line();
    if (capture_enabled && vid_lval === 1'b0 && vid_data !== 12'd0)
      violation($sformatf("vid_data is 0x%03h while vid_lval is low", vid_data));
  endtask

  task automatic sample_rise_half();
    if (capture_enabled && vid_clk !== 1'b1)
      fail("vid_clk is not high in the first half of the video clock cycle");
    check_data_outside_line();
    sample_rise(vid_lval, vid_fval, vid_data);
  endtask

  task automatic sample_fall_half();
    if (capture_enabled && vid_clk !== 1'b0)
      fail("vid_clk is not low in the second half of the video clock cycle");
    check_data_outside_line();
    sample_fall(vid_data);
  endtask

  task automatic wait_frames_closed(input int count);
    wait (frames_closed >= count);
  endtask

  task automatic wait_frame_closed(input int id);
    while (!closed_lines.exists(id))
      #(1000.0);
  endtask

  // A frame that closed at once may never raise vid_fval, so its entry is dropped here.
  task automatic settle_aborted_frame(input int id, input int min_lines, input string what);
    int lines;
    if (frame_open && current_frame.id == id)
      fail($sformatf("%s: vid_fval is still high two line periods after the fault", what));
    if (expected_frames.size() > 0 && expected_frames[0].id == id) begin
      void'(expected_frames.pop_front());
      lines = 0;
    end else begin
      lines = closed_lines[id];
    end
    if (lines < min_lines)
      fail($sformatf("%s: %0d lines left the output, expected at least %0d", what, lines, min_lines));
  endtask

  // IRQ PIN
  task automatic check_irq(input bit expected, input string what);
    if (irq !== expected)
      fail($sformatf("irq is %b %s, expected %b", irq, what, expected));
  endtask

  // PIN ORDER BEHIND THE TIMING EXCEPTIONS
  // The falling-edge SPI flops are timed as leaving their clear one falling edge after chip
  // select falls. That holds only while SCK is low as chip select falls and rises at least
  // 10 ns later, so both are checked at the pins, whatever drives them.
  localparam real SELECT_TO_SCK = 10.0;
  real select_fall_time = 0.0;
  bit select_open = 1'b0;

  always @(negedge spi_cs_n) begin
    if (spi_sck !== 1'b0)
      fail($sformatf("spi_sck is %b when spi_cs_n falls", spi_sck));
    select_fall_time = $realtime;
    select_open = 1'b1;
  end

  always @(posedge spi_sck) begin
    if (select_open && $realtime - select_fall_time < SELECT_TO_SCK)
      fail($sformatf("spi_sck rises %0.3f ns after spi_cs_n falls, less than %0.1f ns",
                     $realtime - select_fall_time, SELECT_TO_SCK));
    select_open = 1'b0;
  end

  // Each video pin is timed against the vid_clk edge made by the same clk_host edge, so
  // vid_clk and the pins may switch only in the time step of a video clock edge.
  always @(vid_clk or vid_data or vid_fval or vid_lval) begin
    if ($realtime != video_edge_time)
      fail($sformatf("video pins switch %0.3f ns after the last video clock edge", $realtime - video_edge_time));
  end

  // The scan data pins have no hold check in functional mode, which needs scan_en at 0.
  always @(scan_en) begin
    if (scan_en !== 1'b0)
      fail($sformatf("scan_en is %b in functional mode", scan_en));
  end

  // CHIP SET-UP
  task automatic reset_chip();
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    dphy_feed::half_period_ps = FAST_BYTE_HALF_PS;
    dphy_feed::clock_running = 1'b1;
    wait_ns(500.0);
    rst_n = 1'b1;
    wait_ns(1000.0);
    capture_enabled = 1'b1;
    check_irq(1'b0, "after reset");
  endtask

  task automatic read_identity();
    bit [31:0] value;
    check_register(REG_ID, CHIP_ID, "ID");
    spi_read(REG_LANES, value);
    lanes = int'(value[2:0]);
    slot_cycles = int'(value[11:8]);
    if (lanes < 2 || lanes > 4)
      fail($sformatf("LANES reads %0d lanes, outside 2 to 4", lanes));
    if (slot_cycles != (25 + lanes - 1) / lanes)
      fail($sformatf("LANES reads %0d slot cycles for %0d lanes", slot_cycles, lanes));
    line_period = WIDTH * slot_cycles;
  endtask

  task automatic enable_link(input bit frames);
    spi_write(REG_CONTROL, CONTROL_SETTLE);
    spi_write(REG_CONTROL, CONTROL_SETTLE | CONTROL_PHY_ENABLE | (frames ? CONTROL_ENABLE : 32'd0));
  endtask

  // Allow every run its line periods plus a margin.
  task automatic set_watchdog(input int lines);
    watchdog_limit = $realtime + real'(lines) * line_period * core_period * 1.25 + 1.0e6;
  endtask

  // RUNS
  // Only the workload sends whole frames by default, because a frame costs about ten seconds
  // of simulation. The other runs send the first rows of a frame and then its frame end,
  // which aborts the frame by design, and every row that leaves the output is compared.
  // +frames=full sends whole frames in every run.
  bit full_frames = 1'b0;

  function automatic int frame_rows(input int short_rows);
    return full_frames ? HEIGHT : short_rows;
  endfunction

  function automatic bit [31:0] frame_end_status(input int rows);
    if (rows >= HEIGHT)
      return 32'd1 << FRAME_DONE;
    return (32'd1 << EARLY_FRAME_END) | (32'd1 << FRAME_ABORT);
  endfunction

  // The frame end follows the last row at once, so the pass over row rows - 4 is cut.
  function automatic int expect_rows(input int image, input int rows);
    if (rows >= HEIGHT)
      return expect_frame(image, HEIGHT, HEIGHT);
    return expect_frame(image, rows - 5, rows - 3);
  endfunction

  task automatic finish_frame(input int id, input int rows, input string what);
    if (rows >= HEIGHT) begin
      wait_frame_closed(id);
      if (closed_cut[id])
        fail($sformatf("%s: the frame did not leave the output whole", what));
    end else begin
      wait_link_idle();
      wait_core_cycle(core_cycle + 2 * line_period);
      settle_aborted_frame(id, rows - 5, what);
    end
    wait_ns(2000.0);
  endtask

  task automatic run_frame(input int image, input int rows, input string what);
    int id;
    id = expect_rows(image, rows);
    send_frame(image, rows, 1'b1);
    finish_frame(id, rows, what);
    check_status(frame_end_status(rows), what);
    clear_status();
  endtask

  task automatic run_case(input string name, input int short_rows);
    int rows;
    rows = frame_rows(short_rows);
    load_case(name, 1);
    set_watchdog(rows + 30);
    write_case_registers();
    enable_link(1'b1);
    run_frame(0, rows, {name, " frame"});
    check_register(REG_FRAME_COUNT, rows >= HEIGHT ? 32'd1 : 32'd0, "FRAME_COUNT");
    check_register(REG_CRC_COUNT, 32'd0, "CRC_COUNT");
  endtask

  task automatic run_workload();
    real worst;
    load_case("workload", 2);
    set_watchdog(2 * (HEIGHT + BLANKING_LINES) + 30);
    write_case_registers();
    enable_link(1'b1);
    // The first frame carries a 241st line, which must be dropped and leave the second frame whole.
    for (int image = 0; image < 2; image++) begin
      void'(expect_frame(image, HEIGHT, HEIGHT));
      send_frame(image, image == 0 ? HEIGHT + 1 : HEIGHT, 1'b1);
    end
    wait_frames_closed(2);
    wait_ns(2000.0);
    check_status((32'd1 << FRAME_DONE) | (32'd1 << EXTRA_LINE), "after the workload frames");
    check_register(REG_FRAME_COUNT, 32'd2, "FRAME_COUNT");
    check_register(REG_CRC_COUNT, 32'd0, "CRC_COUNT");
    if (pixel_cycles.size() != 2)
      fail("the pixel rate needs two whole frames");
    worst = 0.0;
    foreach (pixel_cycles[i])
      if (pixel_cycles[i] > worst)
        worst = pixel_cycles[i];
    $display("FIGURE pixel_cycles %0.3f", worst);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic abort_frame(input int fault, input int cause, input string what);
    localparam int FAULT_ROW = 5;
    int id;
    int rows;
    int min_lines;
    int max_lines;
    $display("abort test: %s", what);
    clear_faults();
    min_lines = FAULT_ROW - 5;
    max_lines = FAULT_ROW - 3;
    rows = FAULT_ROW + 2;
    if (fault == FAULT_EARLY_END) begin
      rows = FAULT_ROW;
      line_fault[FAULT_ROW] = FAULT_EARLY_END;
    end else if (fault == FAULT_OVERFLOW) begin
      rows = 16;
      back_to_back = 1'b1;
      min_lines = 0;
      max_lines = 4;
    end else begin
      line_fault[FAULT_ROW] = fault;
    end
    id = expect_frame(1, min_lines, max_lines);
    send_frame(1, rows, 1'b1);
    wait_link_idle();
    if (back_to_back)
      fault_cycle = core_cycle;
    wait_core_cycle(fault_cycle + 2 * line_period);
    settle_aborted_frame(id, min_lines, what);
    if (closed_lines.exists(id) && closed_core[id] > fault_cycle + 2 * line_period)
      fail($sformatf("%s: vid_fval fell %0d core cycles after the fault", what, closed_core[id] - fault_cycle));
    check_status((32'd1 << cause) | (32'd1 << FRAME_ABORT), what);
    clear_status();
    clear_faults();
  endtask

  task automatic run_errors();
    localparam int CRC_ROW = 9;
    localparam int ECC_ROW = 12;
    localparam int CRC_RUN_FIRST = 20;
    localparam int CRC_RUN_LAST = 31;
    localparam int OPEN_ROWS = 7;
    int rows;
    int id;
    int new_id;
    int crc_lines;
    longint start;
    bit [255:0] crc_rows;
    bit [31:0] expected;
    rows = frame_rows(CRC_RUN_LAST + 2);
    load_case("workload", 2);
    set_watchdog(rows + frame_rows(12) + 120);
    write_case_registers();
    enable_link(1'b1);
    spi_write(REG_IRQ_ENABLE, 32'd1 << CRC_ERROR);

    // CRC error, corrected header and ignored packets in one frame
    // Rows 20 to 31 set the upper bits of CRC_ROWS0, so every bit of the read data is seen at 1.
    clear_faults();
    line_fault[CRC_ROW] = FAULT_CRC;
    line_fault[ECC_ROW] = FAULT_ECC_SINGLE;
    for (int row = CRC_RUN_FIRST; row <= CRC_RUN_LAST; row++)
      line_fault[row] = FAULT_CRC;
    line_extra[3] = EXTRA_OTHER_CHANNEL;
    line_extra[4] = EXTRA_EMBEDDED;
    line_extra[5] = EXTRA_RAW10;
    line_extra[6] = EXTRA_LINE_START;
    id = expect_rows(0, rows);
    next_frame_cycle = core_cycle;
    fork
      send_frame(0, rows >= HEIGHT ? HEIGHT + 1 : rows, 1'b1);
      begin
        wait_core_cycle(next_frame_cycle + longint'(CRC_ROW) * line_period);
        check_irq(1'b0, "before the line with a CRC error");
      end
    join
    finish_frame(id, rows, "frame with a CRC error");
    check_irq(1'b1, "after a CRC error with its interrupt enabled");
    expected = (32'd1 << CRC_ERROR) | (32'd1 << ECC_CORRECTED) | frame_end_status(rows);
    if (rows >= HEIGHT)
      expected = expected | (32'd1 << EXTRA_LINE);
    check_status(expected, "after the frame with a CRC error");
    crc_rows = '0;
    crc_lines = 0;
    for (int row = 0; row < HEIGHT; row++) begin
      if (line_fault[row] == FAULT_CRC) begin
        crc_rows[row] = 1'b1;
        crc_lines++;
      end
    end
    check_register(REG_CRC_COUNT, 32'(crc_lines), "CRC_COUNT");
    for (int word = 0; word < 8; word++)
      check_register(REG_CRC_ROWS + word, crc_rows[32 * word +: 32], $sformatf("CRC_ROWS%0d", word));
    spi_write(REG_CRC_COUNT, 32'd0);
    check_register(REG_CRC_COUNT, 32'd0, "CRC_COUNT after a write");
    clear_status();
    check_status(32'd0, "after clearing every bit");
    check_irq(1'b0, "after STATUS was cleared");

    // aborted frames
    abort_frame(FAULT_ECC_DOUBLE, HEADER_ERROR, "two-bit header error");
    abort_frame(FAULT_WORD_COUNT, WORD_COUNT_ERROR, "word count error");
    abort_frame(FAULT_SHORT, SHORT_LINE, "short line");
    if (full_frames)
      abort_frame(FAULT_EARLY_END, EARLY_FRAME_END, "early frame end");
    abort_frame(FAULT_SOT, SOT_ERROR, "start-of-transmission error");
    abort_frame(FAULT_OVERFLOW, OVERFLOW, "input overflow");

    // frame start inside a frame
    // The receiver holds the new frame start back until the abort word of the open
    // frame has gone into the input FIFO, and the new frame must still come out whole.
    clear_faults();
    id = expect_frame(0, OPEN_ROWS - 5, OPEN_ROWS - 3);
    send_frame(0, OPEN_ROWS, 1'b0);
    start = next_frame_cycle;
    rows = frame_rows(12);
    new_id = expect_rows(1, rows);
    fork
      send_frame(1, rows, 1'b1);
      begin
        wait_core_cycle(start + 2 * line_period);
        settle_aborted_frame(id, OPEN_ROWS - 5, "frame start inside a frame");
        check_status((32'd1 << EARLY_FRAME_END) | (32'd1 << FRAME_ABORT), "after a frame start inside a frame");
        clear_status();
      end
    join
    finish_frame(new_id, rows, "frame that cut an open frame");
    check_status(frame_end_status(rows), "after the frame that cut an open frame");
    clear_status();
    check_register(REG_FRAME_COUNT, full_frames ? 32'd2 : 32'd0, "FRAME_COUNT");

    header_error_outside_frame();
  endtask

  // A read returns the register as it was when the read took effect, at most five core cycles
  // after its 16th SCK edge, and loads its data at the 24th falling edge. irq shows the moment a
  // STATUS bit is set, so a header error is timed to set header_error between the two.
  task automatic header_error_outside_frame();
    real edge16 = SPI_PERIOD / 2.0 + 15.0 * SPI_PERIOD;
    real data_load = 24.0 * SPI_PERIOD;
    real effect_bound = edge16 + 6.0 * core_period;    // five cycles, and one for irq
    real pushed;
    real latency;
    real read_start;
    real set_time;
    bit [31:0] value;
    dphy_feed::burst_t packet;

    packet = short_packet(DT_FRAME_END, frame_number);
    packet[1] = packet[1] ^ 8'h08;
    packet[2] = packet[2] ^ 8'h01;
    spi_write(REG_IRQ_ENABLE, 32'd1 << HEADER_ERROR);

    // alone, to measure its delay to irq
    wait_link_idle();
    pushed = $realtime;
    push_burst(packet);
    wait (irq === 1'b1);
    latency = $realtime - pushed;
    check_status(32'd1 << HEADER_ERROR, "after a two-bit header error outside a frame");
    clear_status();
    check_irq(1'b0, "after header_error was cleared");

    // during a read of STATUS
    wait_link_idle();
    wait_ns(1000.0);
    read_start = $realtime;
    fork
      spi_read(REG_STATUS, value);
      begin
        wait_ns((effect_bound + data_load) / 2.0 - latency);
        push_burst(packet);
        wait (irq === 1'b1);
        set_time = $realtime - read_start;
      end
    join
    if (set_time <= effect_bound || set_time >= data_load)
      fail($sformatf("header error set STATUS %0.1f ns into the read of STATUS, outside %0.1f to %0.1f ns",
                     set_time, effect_bound, data_load));
    if (value !== 32'd0)
      fail($sformatf("a read of STATUS returns 0x%08h, with header_error set %0.1f ns after its 16th SCK edge",
                     value, set_time - edge16));
    check_status(32'd1 << HEADER_ERROR, "after a header error during a read of STATUS");
    clear_status();
    spi_write(REG_IRQ_ENABLE, 32'd0);
  endtask

  // The CONTROL write crosses into the core, and the domain leaves reset through
  // its synchronizer, so the first burst is timed past both.
  task automatic wait_reset_release();
    real release_time;
    release_time = last_write_edge + 5.0 * core_period + 3.0 * (dphy_feed::half_period_ps / 500.0);
    if (release_time > $realtime)
      wait_ns(release_time - $realtime);
  endtask

  task automatic run_reset_receiver(input bit [31:0] reset_bit, input string what);
    localparam int RESET_ROW = 8;
    bit [31:0] base;
    int old_id;
    int new_id;
    int rows;
    longint reset_row_cycle;
    rows = frame_rows(10);
    load_case("defaults", 1);
    set_watchdog(RESET_ROW + rows + 40);
    write_case_registers();
    enable_link(1'b1);
    base = CONTROL_SETTLE | CONTROL_PHY_ENABLE | CONTROL_ENABLE;
    clear_faults();

    // a frame broken in the middle of a line
    if (reset_bit == CONTROL_CORE_RESET)
      old_id = expect_frame(0, 0, RESET_ROW - 3);
    else
      old_id = expect_frame(0, RESET_ROW - 5, RESET_ROW - 3);
    send_frame(0, RESET_ROW + 1, 1'b0);
    reset_row_cycle = row_cycle;
    wait_core_cycle(reset_row_cycle + longint'($ceil(8000.0 / core_period)));
    output_reset_window = (reset_bit == CONTROL_CORE_RESET);
    spi_write(REG_CONTROL, base | reset_bit);
    spi_write(REG_CONTROL, base);

    // first burst, a frame start, and an SPI read right after the reset
    new_id = expect_rows(0, rows);
    fork
      begin
        wait_reset_release();
        next_frame_cycle = core_cycle;
        send_frame(0, rows, 1'b1);
      end
      begin
        check_register(REG_ID, CHIP_ID, {"ID right after the ", what});
        wait_core_cycle(reset_row_cycle + 2 * line_period);
        output_reset_window = 1'b0;
        settle_aborted_frame(old_id, 0, what);
        if (reset_bit != CONTROL_CORE_RESET && closed_lines.exists(old_id) && closed_lines[old_id] < RESET_ROW - 5)
          fail($sformatf("%s: only %0d lines left the output before the reset", what, closed_lines[old_id]));
        // A core reset clears the frame state, so the next frame start finds no frame to
        // abort. After a receiver reset the core still holds the frame open until then.
        if (reset_bit == CONTROL_CORE_RESET)
          check_status(32'd0, {"after the ", what, " and the next frame start"});
        else
          check_status(32'd1 << FRAME_ABORT, {"after the ", what, " and the next frame start"});
        clear_status();
      end
    join
    finish_frame(new_id, rows, {"frame after the ", what});
    check_status(frame_end_status(rows), {"after the frame that followed the ", what});
  endtask

  task automatic run_reset_out();
    localparam int RESET_LINE = 4;
    bit [31:0] base;
    bit [31:0] value;
    int old_id;
    int new_id;
    int old_rows;
    int rows;
    old_rows = frame_rows(12);
    rows = frame_rows(10);
    load_case("defaults", 1);
    set_watchdog(old_rows + rows + 40);
    write_case_registers();
    enable_link(1'b1);
    base = CONTROL_SETTLE | CONTROL_PHY_ENABLE | CONTROL_ENABLE;
    clear_faults();

    // output reset in the middle of a line; the rest of that frame never leaves
    old_id = expect_frame(0, 0, HEIGHT);
    fork
      send_frame(0, old_rows, 1'b1);
      begin
        wait (frame_open && line_active && line_index == RESET_LINE);
        output_reset_window = 1'b1;
        spi_write(REG_CONTROL, base | CONTROL_OUT_RESET);
        wait_ns(1.2 * line_period * core_period);
        spi_write(REG_CONTROL, base);
        spi_read(REG_STATUS, value);
        if (!value[OUTPUT_DROPPED])
          fail($sformatf("STATUS 0x%08h lacks output_dropped after an output reset", value));
        wait_ns(1000.0);
        output_reset_window = 1'b0;
        if (!closed_lines.exists(old_id) || !closed_cut[old_id])
          fail("the output reset did not stop the frame being sent");
      end
    join
    wait_link_idle();
    wait_core_cycle(core_cycle + 4 * line_period);
    clear_status();

    // next frame
    run_frame(0, rows, "frame after the output reset");
  endtask

  task automatic run_reset_spi();
    bit [31:0] value;
    int refused;
    int end_entries [6] = '{VST_TABLE, VST_TABLE + 31, WEIGHT_TABLE, WEIGHT_TABLE + 63, IVST_TABLE, IVST_TABLE + 31};
    reset_shadow();
    set_watchdog(60);

    // reset values
    check_register(REG_CONTROL, 32'd0, "CONTROL after reset");
    check_register(REG_STATUS, 32'd0, "STATUS after reset");
    check_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    check_register(REG_FILTER, 32'h0000_FF04, "FILTER after reset");
    check_register(REG_CRC_COUNT, 32'd0, "CRC_COUNT after reset");
    check_register(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT after reset");
    for (int word = 0; word < 8; word++)
      check_register(REG_CRC_ROWS + word, 32'd0, "CRC_ROWS after reset");
    check_tables("after reset");

    // first and last entry of each table
    // Every case loads WEIGHT_TABLE entry 0 with its reset value, so these writes
    // are the only ones that show the entry can change.
    foreach (end_entries[i]) begin
      value = shadow[end_entries[i]];
      shadow[end_entries[i]] = ~value & field_mask(end_entries[i]);
      spi_write(end_entries[i], ~value);
    end
    foreach (end_entries[i])
      check_register(end_entries[i], shadow[end_entries[i]], "table entry written with the complement of its reset value");

    // read-only and unused addresses
    spi_write(REG_ID, 32'h0);
    check_register(REG_ID, CHIP_ID, "ID after a write");
    spi_write(REG_LANES, 32'h0);
    spi_read(REG_LANES, value);
    if (value[2:0] != lanes[2:0])
      fail("LANES changed after a write");
    spi_write('h0009, 32'hFFFF_FFFF);
    check_register('h0009, 32'd0, "unused address 0x0009");
    spi_write('h7FFF, 32'hFFFF_FFFF);
    check_register('h7FFF, 32'd0, "unused address 0x7FFF");

    // frames cut short by spi_cs_n
    spi_write(REG_IRQ_ENABLE, 32'h0000_0A5A);
    check_register(REG_IRQ_ENABLE, 32'h0000_0A5A, "IRQ_ENABLE");
    spi_access(1'b0, REG_IRQ_ENABLE, 32'h0000_05A5, 47, value);
    spi_access(1'b0, REG_IRQ_ENABLE, 32'h0000_05A5, 30, value);
    spi_access(1'b0, REG_IRQ_ENABLE, 32'h0000_05A5, 10, value);
    check_register(REG_IRQ_ENABLE, 32'h0000_0A5A, "IRQ_ENABLE after writes cut short");
    spi_access(1'b1, REG_ID, 32'd0, 20, value);
    spi_write(REG_FILTER, 32'h0000_8007);
    check_register(REG_FILTER, 32'h0000_8007, "FILTER written right after a cut frame");
    spi_access(1'b0, REG_FILTER, 32'h0000_0103, 47, value);
    check_register(REG_FILTER, 32'h0000_8007, "FILTER after a write cut at its last bit");
    spi_write(REG_FILTER, 32'h0000_FF04);
    spi_write(REG_IRQ_ENABLE, 32'd0);

    // PHY disabled: every burst is refused
    spi_write(REG_CONTROL, CONTROL_SETTLE | CONTROL_ENABLE);
    check_register(REG_CONTROL, CONTROL_SETTLE | CONTROL_ENABLE, "CONTROL");
    load_case("defaults", 1);
    clear_faults();
    refused = dphy_feed::bursts_refused;
    back_to_back = 1'b1;
    send_frame(0, 6, 1'b1);
    wait_link_idle();
    if (dphy_feed::bursts_refused != refused + 8)
      fail("the PHY took bursts while phy_enable was low");

    // frames not accepted
    spi_write(REG_CONTROL, CONTROL_SETTLE);
    spi_write(REG_CONTROL, CONTROL_SETTLE | CONTROL_PHY_ENABLE);
    next_frame_cycle = core_cycle;
    send_frame(0, 6, 1'b1);
    wait_link_idle();
    wait_core_cycle(core_cycle + 2 * line_period);
    if (frames_opened != 0)
      fail("a frame left the output while CONTROL.enable was low");
    check_status(32'd0, "after frames sent while CONTROL.enable was low");
  endtask

  // The table accesses start with the frame and must end before its last row is sent.
  // They take about 0.7 ms: 128 writes of 48 SCK cycles and 130 reads of 56.
  task automatic run_spi_tables();
    int rows;
    int id;
    bit sending;
    rows = frame_rows(int'($ceil(700000.0 / (line_period * core_period))) + 6);
    load_case("workload", 1);
    set_watchdog(rows + 40);
    write_case_registers();
    enable_link(1'b1);
    spi_write(REG_IRQ_ENABLE, frame_end_status(rows));
    check_register(REG_IRQ_ENABLE, frame_end_status(rows), "IRQ_ENABLE");
    check_irq(1'b0, "before the frame");
    id = expect_rows(0, rows);
    sending = 1'b1;
    fork
      begin
        send_frame(0, rows, 1'b1);
        sending = 1'b0;
      end
      begin
        wait (dphy_feed::busy);
        for (int i = 0; i < 32; i++)
          spi_write(VST_TABLE + i, shadow[VST_TABLE + i]);
        for (int i = 0; i < 64; i++)
          spi_write(WEIGHT_TABLE + i, shadow[WEIGHT_TABLE + i]);
        for (int i = 0; i < 32; i++)
          spi_write(IVST_TABLE + i, shadow[IVST_TABLE + i]);
        check_tables("during a frame");
        clear_status();
        check_status(32'd0, "cleared during a frame");
        check_register(REG_IRQ_ENABLE, frame_end_status(rows), "IRQ_ENABLE during a frame");
        if (!sending)
          fail("the table accesses outlasted the frame");
      end
    join
    finish_frame(id, rows, "frame with table accesses");
    check_irq(1'b1, "after the frame ended with its interrupt enabled");
    check_status(frame_end_status(rows), "after the frame");
    spi_write(REG_STATUS, frame_end_status(rows));
    check_irq(1'b0, "after STATUS was cleared");
    check_register(REG_FRAME_COUNT, rows >= HEIGHT ? 32'd1 : 32'd0, "FRAME_COUNT");
  endtask

  // A host may hold clk_core until after rst_n rises and make its first access before it starts
  // the clock. The request crossing toggles once per access and each pass makes five accesses,
  // so one of the two resets comes after an odd count of accesses since power-up.
  task automatic run_cold_start();
    bit [31:0] filter_value [2] = '{32'h0000_4002, 32'h0000_C109};
    real nominal_period;
    set_watchdog(10);
    for (int pass = 0; pass < 2; pass++) begin
      // chip reset with clk_core stopped
      core_clock_stopped = 1'b1;
      @(negedge clk_core);
      rst_n = 1'b0;
      wait_ns(500.0);
      rst_n = 1'b1;
      wait_ns(500.0);

      // one write before the clock starts
      spi_write(REG_FILTER, filter_value[pass]);
      wait_ns(1000.0);
      core_clock_stopped = 1'b0;
      wait_core_cycle(core_cycle + 8);

      check_register(REG_FILTER, filter_value[pass],
                     $sformatf("FILTER written before clk_core started, pass %0d", pass));
      check_register(REG_IRQ_ENABLE, 32'd0, $sformatf("IRQ_ENABLE after a reset with clk_core stopped, pass %0d", pass));
      spi_write(REG_IRQ_ENABLE, 32'h0000_05A5);
      check_register(REG_IRQ_ENABLE, 32'h0000_05A5, $sformatf("IRQ_ENABLE, pass %0d", pass));
    end

    // back-to-back writes at 12.5 MHz
    // A write takes effect up to five core cycles (400 ns here) after its 48th SCK edge, so the
    // next frame starts while the first write is still crossing.
    nominal_period = core_period;
    set_core_period(80.0);
    spi_write(REG_FILTER, 32'h0000_2A06);
    spi_write(REG_IRQ_ENABLE, 32'h0000_0963);
    set_core_period(nominal_period);
    check_register(REG_FILTER, 32'h0000_2A06, "FILTER, first of two writes back to back with clk_core at 12.5 MHz");
    check_register(REG_IRQ_ENABLE, 32'h0000_0963, "IRQ_ENABLE, second of two writes back to back with clk_core at 12.5 MHz");

    check_register(REG_ID, CHIP_ID, "ID after the cold starts");
  endtask

  // Test mode with scan_en low is scan capture: every domain runs on clk_core and takes its
  // reset straight from rst_n, and a frame must pass as in functional use. Each SPI access
  // resets the chip, so the frame runs on the reset tables with one CONTROL write.
  task automatic run_test_mode();
    int rows;
    int id;
    rows = frame_rows(10);
    load_case("defaults", 1);
    set_watchdog(rows + 30);
    spi_write(REG_CONTROL, CONTROL_SETTLE | CONTROL_PHY_ENABLE | CONTROL_ENABLE);
    id = expect_rows(0, rows);
    next_frame_cycle = core_cycle;
    send_frame(0, rows, 1'b1);
    finish_frame(id, rows, "frame in test mode");
  endtask

  task automatic run_slow_link();
    int burst_cycles;
    dphy_feed::half_period_ps = SLOW_BYTE_HALF_PS;
    burst_cycles = int'($ceil(((LINE_BYTES + 6) / 2 + 2 * dphy_feed::idle_cycles + 8) * (SLOW_BYTE_HALF_PS / 500.0) / core_period));
    if (burst_cycles > line_period)
      line_period = burst_cycles;
    run_case("defaults", 10);
  endtask

  // MAIN
  initial begin
    string test;
    string frames;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("frames=%s", frames))
      full_frames = (frames == "full");
    $display("test %s", test);
    test_mode = (test == "test_mode");
    clear_faults();
    reset_shadow();
    check_packet_builder();
    reset_chip();
    read_identity();

    case (test)
      "workload": run_workload();
      "borders": run_case("borders", 12);
      "zero_weight": run_case("zero_weight", 16);
      "errors": run_errors();
      "reset_rx": run_reset_receiver(CONTROL_RX_RESET, "receiver reset");
      "reset_out": run_reset_out();
      "reset_core": run_reset_receiver(CONTROL_CORE_RESET, "core reset");
      "reset_spi": run_reset_spi();
      "spi_tables": run_spi_tables();
      "slow_link": run_slow_link();
      "test_mode": run_test_mode();
      "cold_start": run_cold_start();
      default: fail({"unknown test ", test});
    endcase

    if (expected_frames.size() != 0 || frame_open)
      fail("frames are still due at the output");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
