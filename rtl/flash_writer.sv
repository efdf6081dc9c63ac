// Configuration flash writer: page buffer, busy polling and the six flash commands.
module flash_writer
  import flash_pkg::*;
#(
  parameter int FLASH_HALF_PERIOD = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,       // host or core in reset, on clk

  // COMMANDS
  input  logic        request,
  input  logic [3:0]  opcode,
  input  logic [23:0] address,
  input  logic [16:0] words,            // FLASH_READ word count
  output logic        idle,
  output logic        answer,           // the response may leave
  output logic [31:0] answer_data,
  input  logic        refuse,           // a PROGRAM or ERASE was refused (opcode, address)

  // PAGE BUFFER
  input  logic        page_write,
  input  logic [5:0]  page_index,
  input  logic [31:0] page_data,

  // READ DATA
  output logic [31:0] read_data,
  output logic        read_valid,
  input  logic        read_ready,

  // REGISTERS
  input  logic        counter_clear,
  output logic [31:0] refused_address,
  output logic [31:0] count_executed,
  output logic [31:0] count_refused,

  // FLASH PINS
  output logic        spi_cs_n,
  output logic        spi_clk,
  output logic        spi_mosi,
  input  logic        spi_miso
);

  // PAGE BUFFER
  logic [31:0] page [PAGE_WORDS];

  always_ff @(posedge clk)
    if (page_write) page[page_index] <= page_data;

  // BYTE ENGINE
  logic       byte_valid, byte_last, byte_capture, byte_ready, byte_in_valid, spi_idle;
  logic [7:0] byte_out, byte_in;

  flash_spi #(.HALF_PERIOD(FLASH_HALF_PERIOD)) engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .byte_valid    (byte_valid),
    .byte_out      (byte_out),
    .byte_last     (byte_last),
    .byte_capture  (byte_capture),
    .byte_ready    (byte_ready),
    .byte_in       (byte_in),
    .byte_in_valid (byte_in_valid),
    .idle          (spi_idle),
    .spi_cs_n      (spi_cs_n),
    .spi_clk       (spi_clk),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso)
  );

  // TRANSACTION
  typedef enum logic [2:0] {W_IDLE, W_POLL, W_POLL_WAIT, W_COMMAND, W_END} writer_state_t;
  writer_state_t state;

  logic [3:0]  command;
  logic [7:0]  instruction;             // first byte of the transaction on the wire
  logic [2:0]  position;                // 0 instruction, 1 to 3 address, 4 data
  logic [7:0]  data_count;              // data bytes sent in this transaction
  logic [1:0]  capture_count;
  logic [23:0] flash_address;           // advances through a FLASH_READ
  logic [18:0] bytes_left;              // FLASH_READ bytes not yet sent
  logic [31:0] assembly;
  logic        data_phase, has_address, take;

  assign data_phase  = position == 3'd4;
  assign has_address = instruction == SPI_READ || instruction == SPI_PROGRAM || instruction == SPI_ERASE;
  assign take        = byte_valid && byte_ready;

  always_comb begin
    byte_out = '0;
    unique case (position)
      3'd0:    byte_out = instruction;
      3'd1:    byte_out = flash_address[23:16];
      3'd2:    byte_out = flash_address[15:8];
      3'd3:    byte_out = flash_address[7:0];
      default: if (instruction == SPI_PROGRAM) byte_out = page[data_count[7:2]][8 * data_count[1:0] +: 8];
    endcase

    unique case (instruction)
      SPI_STATUS:  byte_last = data_phase;
      SPI_READ_ID: byte_last = data_phase && data_count == 8'd2;
      SPI_ERASE:   byte_last = position == 3'd3;
      SPI_PROGRAM: byte_last = data_phase && data_count == 8'(PAGE_BYTES - 1);
      // A read stops at the top of the flash and goes on from address 0 in a new transaction.
      SPI_READ:    byte_last = data_phase && (bytes_left[18:1] == '0 || flash_address == '1);
      default:     byte_last = 1'b1;
    endcase

    byte_capture = data_phase && instruction != SPI_PROGRAM;
    // A read byte is sent only while the word register is empty, so the word that the byte
    // may complete always finds room.
    byte_valid   = (state == W_POLL || state == W_COMMAND) &&
                   !(data_phase && instruction == SPI_READ && read_valid);
  end

  // SEQUENCER
  logic       start, start_poll, finished;
  logic [7:0] start_instruction;

  always_comb begin
    unique case (command)
      OP_FLASH_READ:         start_instruction = SPI_READ;
      OP_FLASH_ID:           start_instruction = SPI_READ_ID;
      OP_FLASH_WRITE_ENABLE: start_instruction = SPI_WRITE_ENABLE;
      OP_FLASH_PROGRAM:      start_instruction = SPI_PROGRAM;
      OP_FLASH_ERASE:        start_instruction = SPI_ERASE;
      default:               start_instruction = SPI_STATUS;
    endcase

    start      = 1'b0;
    start_poll = 1'b0;
    finished   = 1'b0;
    unique case (state)
      W_IDLE:      if (request) begin
        start_poll = opcode != OP_FLASH_STATUS;
        start      = opcode == OP_FLASH_STATUS;
      end
      W_POLL_WAIT: if (byte_in_valid) begin
        start_poll = byte_in[0];
        start      = !byte_in[0];
      end
      W_END:       if (spi_idle && !read_valid) begin
        start    = command == OP_FLASH_READ && bytes_left != '0;
        finished = !start;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= W_IDLE;
      command       <= '0;
      instruction   <= '0;
      position      <= '0;
      data_count    <= '0;
      capture_count <= '0;
      flash_address <= '0;
      read_valid    <= 1'b0;
      answer        <= 1'b0;
    end else begin
      answer <= 1'b0;
      if (read_valid && read_ready) read_valid <= 1'b0;

      if (state == W_IDLE && request) begin
        command       <= opcode;
        flash_address <= address;
      end

      // BYTES
      if (take) begin
        if (!data_phase)
          position <= (position == 3'd3 || !has_address) ? 3'd4 : position + 3'd1;
        else
          data_count <= data_count + 8'd1;
        if (data_phase && instruction == SPI_READ) flash_address <= flash_address + 24'd1;
        if (byte_last) state <= state == W_POLL ? W_POLL_WAIT : W_END;
      end

      if (byte_in_valid && state != W_POLL_WAIT) begin
        capture_count <= capture_count + 2'd1;
        if (instruction == SPI_READ && capture_count == 2'd3)
          read_valid <= 1'b1;
      end

      // NEXT TRANSACTION
      if (start || start_poll) begin
        state         <= start ? W_COMMAND : W_POLL;
        instruction   <= start ? (state == W_IDLE ? SPI_STATUS : start_instruction) : SPI_STATUS;
        position      <= '0;
        data_count    <= '0;
        capture_count <= '0;
      end

      if (start && command == OP_FLASH_READ && state == W_POLL_WAIT) answer <= 1'b1;

      if (finished) begin
        state  <= W_IDLE;
        answer <= command != OP_FLASH_READ;
      end
    end
  end

  // READ LENGTH
  // A host reset clears the count, so a read ends with the next byte and the host's next
  // command does not wait for the rest of it. Other commands do not use the count.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n)
      bytes_left <= '0;
    else if (state == W_IDLE && request)
      bytes_left <= {words, 2'b00};
    else if (take && data_phase && instruction == SPI_READ)
      bytes_left <= bytes_left - 19'd1;
  end

  // Received bytes and words
  always_ff @(posedge clk) begin
    if (byte_in_valid && state != W_POLL_WAIT) begin
      assembly[8 * capture_count +: 8] <= byte_in;
      if (instruction == SPI_READ && capture_count == 2'd3)
        read_data <= {byte_in, assembly[23:0]};
    end

    if (start || start_poll)
      assembly <= '0;

    if (finished)
      answer_data <= assembly;
  end

  assign idle = state == W_IDLE;

  // COUNTERS AND LAST REFUSAL
  logic executed;

  assign executed = start && state != W_END;

  host_counter executed_counter (.clk(clk), .rst_n(rst_n), .clear(counter_clear), .increment(executed), .count(count_executed));
  host_counter refused_counter  (.clk(clk), .rst_n(rst_n), .clear(counter_clear), .increment(refuse),   .count(count_refused));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      refused_address <= '0;
    else if (refuse)
      refused_address <= {1'b1, 3'd0, opcode, address};
    else if (counter_clear)
      refused_address <= '0;
  end

endmodule
