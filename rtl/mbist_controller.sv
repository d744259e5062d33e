// Memory self-test controller
//
// A launch from the register file starts the fixed schedule: two cycles with BIST_EN on and no
// access, then March C- on the solid and the checkerboard background for macros 0 to 8 back to
// back, one access per cycle, then two more idle cycles with BIST_EN on and three with every
// command line at 0. Each access is broadcast to the collars through the command register, and
// a read's mismatch comes back on the shared result bus four cycles later, where it is recorded
// against the access that a trail of registers has carried along.
module mbist_controller
  import ocr_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // register file
  input  logic           clear,
  input  logic           launch,
  output logic           running,
  output logic           done,
  output logic [8:0]     failed_macros,
  output logic [3:0]     first_macro,
  output logic [8:0]     first_address,
  output logic [4:0]     first_bit,
  output logic [2:0]     first_element,
  output logic           first_background,
  output logic           first_expected,

  // collars
  output mbist_command_t command,
  input  mbist_result_t  result
);

  localparam int LAST_MACRO = MBIST_MACROS - 1;

  // Every register here only moves while a test is requested or runs.
  logic controller_clk;

  clock_gate u_controller_gate (
    .clk(clk),
    .enable(clear | launch | running | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(controller_clk)
  );

  // schedule phases
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LEAD,
    PHASE_ACCESS,
    PHASE_TAIL
  } phase_t;

  phase_t     phase;
  logic [2:0] step;

  // next access: macro, background, March element, address index and operation within the element
  logic [3:0] macro;
  logic       background;
  logic [2:0] element;
  logic [8:0] index;
  logic       second;

  logic       history;
  logic [8:0] last_index;
  logic       index_last;
  logic       down;
  logic       two_operations;
  logic       element_last;
  logic       access_last;
  logic       access_write;
  logic       access_polarity;
  logic [8:0] access_address;

  assign history = macro == 4'(LAST_MACRO);
  assign last_index = history ? 9'd511 : 9'd255;
  assign index_last = index == last_index;
  assign down = (element == 3'd3) || (element == 3'd4);
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign element_last = index_last && (!two_operations || second);
  assign access_last = element_last && (element == 3'd5) && background && history;

  // Element 0 writes, element 5 reads, and elements 1 to 4 read then write at each address.
  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0.
  assign access_write = (element == 3'd0) || (two_operations && second);
  assign access_polarity = ((element == 3'd1) || (element == 3'd3)) ? second
                         : ((element == 3'd2) || (element == 3'd4)) ? !second
                         : 1'b0;
  assign access_address = down ? (index ^ last_index) : index;

  // phase and access counters
  logic lead_end;
  logic issue;
  logic finish;

  assign lead_end = (phase == PHASE_LEAD) && (step == 3'd1);
  assign issue = lead_end || (phase == PHASE_ACCESS);
  assign finish = (phase == PHASE_TAIL) && (step == 3'd5);

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      if (launch) begin
        phase <= PHASE_LEAD;
        step <= '0;
        running <= 1'b1;
      end else if (issue && access_last) begin
        phase <= PHASE_TAIL;
        step <= '0;
      end else if (lead_end) begin
        phase <= PHASE_ACCESS;
      end else if (finish) begin
        phase <= PHASE_IDLE;
        running <= 1'b0;
      end else if (phase != PHASE_ACCESS) begin
        step <= step + 3'd1;
      end
      if (clear) begin
        done <= 1'b0;
      end else if (finish) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro <= '0;
      background <= 1'b0;
      element <= '0;
      index <= '0;
      second <= 1'b0;
    end else if (launch) begin
      macro <= '0;
      background <= 1'b0;
      element <= '0;
      index <= '0;
      second <= 1'b0;
    end else if (issue) begin
      second <= two_operations && !second;
      if (element_last) begin
        index <= '0;
        if (element != 3'd5) begin
          element <= element + 3'd1;
        end else begin
          element <= '0;
          background <= !background;
          if (background) begin
            macro <= macro + 4'd1;
          end
        end
      end else if (!two_operations || second) begin
        index <= index + 9'd1;
      end
    end
  end

  // command register
  // BIST_EN rises with the launch, stays up through the two idle cycles after the last access
  // and falls three cycles before the end, so that every macro sees idle edges around it.
  logic [2:0] command_element;
  logic       tail_enable;

  assign tail_enable = (phase == PHASE_TAIL) && (step < 3'd2);

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
      command_element <= '0;
    end else if (issue) begin
      command.bist_enable <= 1'b1;
      command.macro <= macro;
      command.address <= access_address;
      command.write <= access_write;
      command.read <= !access_write;
      command.polarity <= access_polarity;
      command.checkerboard <= background;
      command_element <= element;
    end else begin
      command.bist_enable <= launch || (phase == PHASE_LEAD) || tail_enable;
      command.macro <= '0;
      command.address <= '0;
      command.write <= 1'b0;
      command.read <= 1'b0;
      command.polarity <= 1'b0;
      command.checkerboard <= 1'b0;
      command_element <= '0;
    end
  end

  // trail of each access to the cycle in which its result is on the bus
  typedef struct packed {
    logic       read;
    logic [3:0] macro;
    logic [8:0] address;
    logic [2:0] element;
    logic       polarity;
    logic       checkerboard;
  } access_t;

  localparam int TRAIL_DEPTH = 4;

  access_t trail [TRAIL_DEPTH];

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TRAIL_DEPTH; stage++) begin
        trail[stage] <= '0;
      end
    end else begin
      trail[0].read <= command.read;
      trail[0].macro <= command.macro;
      trail[0].address <= command.address;
      trail[0].element <= command_element;
      trail[0].polarity <= command.polarity;
      trail[0].checkerboard <= command.checkerboard;
      for (int stage = 1; stage < TRAIL_DEPTH; stage++) begin
        trail[stage] <= trail[stage-1];
      end
    end
  end

  // results
  access_t failed;
  logic    record;
  logic    first;
  logic    expected_value;

  assign failed = trail[TRAIL_DEPTH-1];
  assign record = failed.read && result.mismatch;
  assign first = failed_macros == '0;
  assign expected_value = failed.polarity ^ (failed.checkerboard & (result.bit_index[0] ^ failed.address[0]));

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed_macros <= '0;
      first_macro <= '0;
      first_address <= '0;
      first_bit <= '0;
      first_element <= '0;
      first_background <= 1'b0;
      first_expected <= 1'b0;
    end else if (clear) begin
      failed_macros <= '0;
      first_macro <= '0;
      first_address <= '0;
      first_bit <= '0;
      first_element <= '0;
      first_background <= 1'b0;
      first_expected <= 1'b0;
    end else if (record) begin
      failed_macros[failed.macro] <= 1'b1;
      if (first) begin
        first_macro <= failed.macro;
        first_address <= failed.address;
        first_bit <= result.bit_index;
        first_element <= failed.element;
        first_background <= failed.checkerboard;
        first_expected <= expected_value;
      end
    end
  end

endmodule
