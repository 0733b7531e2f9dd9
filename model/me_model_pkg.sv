// ============================================================================
// me_model_pkg.sv : instruction-level reference model of the engine
// ============================================================================

package me_model_pkg;

  import me_pkg::*;

  class me_model;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // Memories and vector registers
    bit [31:0] reference_memory   [256][8];
    bit [31:0] data_memory        [512];
    bit [31:0] instruction_memory [512];
    bit [31:0] vector_registers   [16][4];

    // Core
    bit [31:0] x_registers [32];
    bit [10:0] pc;

    // Lanes and tracker
    bit [15:0] accumulators [LANES];
    bit        accumulators_loaded;
    bit [15:0] best_cost;
    bit [7:0]  best_dy;
    bit [7:0]  best_dx;

    // Register block
    bit        run_flag;
    bit        halted_flag;
    bit [31:0] param0;
    bit [31:0] param1;
    bit [31:0] blocks;

    // Result words and program errors
    bit [31:0] results[$];
    bit        model_error;
    string     model_error_text;

    // ------------------------------------------------------------------------
    // Construction and resets
    // ------------------------------------------------------------------------

    function new();
      foreach (reference_memory[row, bank]) reference_memory[row][bank] = '0;
      foreach (data_memory[word]) data_memory[word] = '0;
      foreach (instruction_memory[word]) instruction_memory[word] = '0;
      foreach (vector_registers[entry, quarter]) vector_registers[entry][quarter] = '0;
      foreach (x_registers[index]) x_registers[index] = '0;
      foreach (accumulators[lane]) accumulators[lane] = '0;
      model_error      = 1'b0;
      model_error_text = "";
      core_reset();
    endfunction

    // Memories, vector registers and x registers are kept
    function void core_reset();
      run_flag    = 1'b0;
      halted_flag = 1'b0;
      param0      = '0;
      param1      = '0;
      blocks      = '0;
      results.delete();
      clear_search();
    endfunction

    // Program counter, SAD pipeline and tracker as after a start or a reset.
    // The accumulators are marked unloaded so that a program which
    // accumulates before its first clear is reported instead of guessed.
    function void clear_search();
      pc                  = '0;
      accumulators_loaded = 1'b0;
      best_cost           = COST_NONE;
      best_dy             = '0;
      best_dx             = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Fill port
    // ------------------------------------------------------------------------

    function void fill(bit [11:0] addr, bit [31:0] data);
      if (addr < 12'h800) begin
        reference_memory[addr[10:3]][addr[2:0]] = data;
      end else if (addr < 12'hA00) begin
        data_memory[addr[8:0]] = data;
      end else if (addr < 12'hC00) begin
        instruction_memory[addr[8:0]] = data;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    function bit [31:0] status_word();
      int level;
      level = (results.size() > 4) ? 4 : results.size();
      return {25'b0, 3'(level), 1'b0, (results.size() == 0), halted_flag, run_flag};
    endfunction

    // Word index as seen by the core (byte address bits 4:2)
    function bit [31:0] register_word(bit [2:0] index);
      case (index)
        3'd0:    return {31'b0, run_flag};
        3'd1:    return status_word();
        3'd2:    return param0;
        3'd3:    return param1;
        3'd4:    return blocks;
        default: return '0;
      endcase
    endfunction

    function void reg_write(bit [7:0] offset, bit [31:0] data);
      case (offset)
        8'h00: begin
          if (data[0]) begin
            run_flag    = 1'b1;
            halted_flag = 1'b0;
            clear_search();
          end else begin
            run_flag = 1'b0;
          end
        end
        8'h08:   param0 = data;
        8'h0C:   param1 = data;
        default: ;
      endcase
    endfunction

    function bit [31:0] reg_read(bit [7:0] offset);
      if (offset[1:0] != 2'b00 || offset > 8'h1F) begin
        return '0;
      end
      return register_word(offset[4:2]);
    endfunction

    // Called by the testbench for every word it takes off the results queue,
    // at the point where the word counts as accepted on the result port
    function void result_accepted();
      blocks = blocks + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Observation
    // ------------------------------------------------------------------------

    function bit halted();
      return halted_flag;
    endfunction

    function bit [31:0] dmem_word(int index);
      return data_memory[index[8:0]];
    endfunction

    function bit [7:0] ref_pixel(int row, int pixel);
      return reference_memory[row[7:0]][pixel[4:2]][8*pixel[1:0] +: 8];
    endfunction

    function bit [31:0] vrf_quarter(int entry, int quarter);
      return vector_registers[entry[3:0]][quarter[1:0]];
    endfunction

    // ------------------------------------------------------------------------
    // Execution
    // ------------------------------------------------------------------------

    function int run(int result_target, int max_steps);
      int executed;
      executed = 0;
      while (run_flag && !model_error && executed < max_steps && results.size() < result_target) begin
        if (step()) begin
          executed++;
        end
      end
      return executed;
    endfunction

    function void flag_error(string text, bit [31:0] instruction);
      model_error      = 1'b1;
      model_error_text = $sformatf("pc 0x%03h instruction 0x%08h: %s", pc, instruction, text);
    endfunction

    function void write_x(bit [4:0] rd, bit [31:0] value);
      if (rd != 5'd0) begin
        x_registers[rd] = value;
      end
    endfunction

    // Core data map, word granularity
    function bit [31:0] load_word(bit [31:0] address);
      if (address - DMEM_BASE < 32'h800) begin
        return data_memory[address[10:2]];
      end
      if (address - MMIO_BASE < 32'h20) begin
        return register_word(address[4:2]);
      end
      return '0;
    endfunction

    function bit [7:0] pixel_of(bit [7:0] row, int pixel);
      return reference_memory[row][pixel / 4][8 * (pixel % 4) +: 8];
    endfunction

    // Returns 0 when the instruction is illegal and was not executed
    function bit step();
      bit [31:0] instruction;
      bit [6:0]  opcode;
      bit [4:0]  rd;
      bit [4:0]  rs1;
      bit [4:0]  rs2;
      bit [2:0]  funct3;
      bit [6:0]  funct7;
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] imm_i;
      bit [31:0] imm_s;
      bit [31:0] imm_b;
      bit [31:0] imm_u;
      bit [31:0] imm_j;
      bit [31:0] pc_word;
      bit [31:0] next_pc;
      bit [31:0] address;
      bit [31:0] word;
      bit [31:0] result;

      instruction = instruction_memory[pc[10:2]];
      opcode      = instruction[6:0];
      rd          = instruction[11:7];
      funct3      = instruction[14:12];
      rs1         = instruction[19:15];
      rs2         = instruction[24:20];
      funct7      = instruction[31:25];
      a           = x_registers[rs1];
      b           = x_registers[rs2];

      imm_i = {{20{instruction[31]}}, instruction[31:20]};
      imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
      imm_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
      imm_u = {instruction[31:12], 12'b0};
      imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

      pc_word = {21'b0, pc};
      next_pc = pc_word + 32'd4;

      case (opcode)

        // Upper immediates and jumps
        7'b0110111: write_x(rd, imm_u);
        7'b0010111: write_x(rd, pc_word + imm_u);
        7'b1101111: begin
          write_x(rd, pc_word + 32'd4);
          next_pc = pc_word + imm_j;
        end
        7'b1100111: begin
          if (funct3 != 3'b000) begin
            flag_error("reserved JALR encoding", instruction);
            return 1'b0;
          end
          write_x(rd, pc_word + 32'd4);
          next_pc = (a + imm_i) & ~32'd1;
        end

        // Branches
        7'b1100011: begin
          bit taken;
          case (funct3)
            3'b000:  taken = (a == b);
            3'b001:  taken = (a != b);
            3'b100:  taken = ($signed(a) < $signed(b));
            3'b101:  taken = ($signed(a) >= $signed(b));
            3'b110:  taken = (a < b);
            3'b111:  taken = (a >= b);
            default: begin
              flag_error("reserved branch encoding", instruction);
              return 1'b0;
            end
          endcase
          if (taken) begin
            next_pc = pc_word + imm_b;
          end
        end

        // Loads ignore the address bits below their size
        7'b0000011: begin
          address = a + imm_i;
          word    = load_word(address);
          case (funct3)
            3'b000:  result = {{24{word[8*address[1:0]+7]}}, word[8*address[1:0] +: 8]};
            3'b001:  result = {{16{word[16*address[1]+15]}}, word[16*address[1] +: 16]};
            3'b010:  result = word;
            3'b100:  result = {24'b0, word[8*address[1:0] +: 8]};
            3'b101:  result = {16'b0, word[16*address[1] +: 16]};
            default: begin
              flag_error("reserved load encoding", instruction);
              return 1'b0;
            end
          endcase
          write_x(rd, result);
        end

        // Stores reach the data memory only
        7'b0100011: begin
          address = a + imm_s;
          if (funct3 > 3'b010) begin
            flag_error("reserved store encoding", instruction);
            return 1'b0;
          end
          if (address - DMEM_BASE < 32'h800) begin
            case (funct3)
              3'b000:  data_memory[address[10:2]][8*address[1:0] +: 8] = b[7:0];
              3'b001:  data_memory[address[10:2]][16*address[1] +: 16] = b[15:0];
              default: data_memory[address[10:2]] = b;
            endcase
          end
        end

        // Register-immediate arithmetic
        7'b0010011: begin
          case (funct3)
            3'b000: result = a + imm_i;
            3'b010: result = {31'b0, $signed(a) < $signed(imm_i)};
            3'b011: result = {31'b0, a < imm_i};
            3'b100: result = a ^ imm_i;
            3'b110: result = a | imm_i;
            3'b111: result = a & imm_i;
            3'b001: begin
              if (funct7 != 7'b0000000) begin
                flag_error("reserved shift encoding", instruction);
                return 1'b0;
              end
              result = a << rs2;
            end
            default: begin
              if (funct7 == 7'b0000000) begin
                result = a >> rs2;
              end else if (funct7 == 7'b0100000) begin
                result = $signed(a) >>> rs2;
              end else begin
                flag_error("reserved shift encoding", instruction);
                return 1'b0;
              end
            end
          endcase
          write_x(rd, result);
        end

        // Register-register arithmetic
        7'b0110011: begin
          if (funct7 == 7'b0100000 && funct3 == 3'b000) begin
            result = a - b;
          end else if (funct7 == 7'b0100000 && funct3 == 3'b101) begin
            result = $signed(a) >>> b[4:0];
          end else if (funct7 == 7'b0000000) begin
            case (funct3)
              3'b000: result = a + b;
              3'b001: result = a << b[4:0];
              3'b010: result = {31'b0, $signed(a) < $signed(b)};
              3'b011: result = {31'b0, a < b};
              3'b100: result = a ^ b;
              3'b101: result = a >> b[4:0];
              3'b110: result = a | b;
              default: result = a & b;
            endcase
          end else begin
            flag_error("reserved register operation", instruction);
            return 1'b0;
          end
          write_x(rd, result);
        end

        // EBREAK halts, the rest of SYSTEM is a no-operation
        7'b1110011: begin
          if (funct3 == 3'b000 && instruction[31:20] == 12'h001) begin
            run_flag    = 1'b0;
            halted_flag = 1'b1;
          end
        end

        // Custom operations
        OPCODE_CUSTOM0: begin
          if (!custom_operation(instruction)) begin
            return 1'b0;
          end
        end

        // FENCE and unknown opcodes
        default: ;

      endcase

      pc = next_pc[10:0];
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Custom operations
    // ------------------------------------------------------------------------

    function bit custom_operation(bit [31:0] instruction);
      bit [31:0] a;
      bit [31:0] b;
      a = x_registers[instruction[19:15]];
      b = x_registers[instruction[24:20]];

      case (instruction[14:12])
        FUNCT_SAD: begin
          if (instruction[31] != 1'b0) begin
            flag_error("me.sad with bit 31 set", instruction);
            return 1'b0;
          end
          if (instruction[11:7] > 5'(MAX_OFFSET)) begin
            flag_error("me.sad offset above the aligner range", instruction);
            return 1'b0;
          end
          if (!instruction[29] && !accumulators_loaded) begin
            flag_error("me.sad accumulates before any clear", instruction);
            return 1'b0;
          end
          if (instruction[30] && ($signed(b) < -8 || $signed(b) > 8)) begin
            flag_error("me.sad commit with dy outside -8 to 8", instruction);
            return 1'b0;
          end
          sad_row(a, instruction[11:7], instruction[28:25], instruction[29], instruction[30], b[7:0]);
        end

        FUNCT_VLD: begin
          bit [31:0] address;
          bit [8:0]  word;
          bit [3:0]  entry;
          bit [1:0]  quarter;
          address = a + {{20{instruction[31]}}, instruction[31:20]};
          word    = address[10:2];
          entry   = instruction[11:8];
          quarter = {instruction[7], 1'b0};
          vector_registers[entry][quarter]        = data_memory[word];
          vector_registers[entry][quarter + 2'd1] = data_memory[word + 9'd1];
        end

        FUNCT_VGET: begin
          if (instruction[19] != 1'b0 || instruction[31:22] != '0) begin
            flag_error("me.vget with unused bits set", instruction);
            return 1'b0;
          end
          write_x(instruction[11:7], vector_registers[instruction[18:15]][instruction[21:20]]);
        end

        FUNCT_BEST: begin
          if (instruction[31:15] != '0) begin
            flag_error("me.best with unused bits set", instruction);
            return 1'b0;
          end
          write_x(instruction[11:7], {best_cost, best_dy, best_dx});
          best_cost = COST_NONE;
          best_dy   = '0;
          best_dx   = '0;
        end

        FUNCT_OUT: begin
          if (instruction[11:7] != '0 || instruction[31:20] != '0) begin
            flag_error("me.out with unused bits set", instruction);
            return 1'b0;
          end
          results.push_back(a);
        end

        default: ;
      endcase
      return 1'b1;
    endfunction

    // One reference row against one vector register, all lanes
    function void sad_row(bit [31:0] base, bit [4:0] offset, bit [3:0] row, bit clear, bit commit, bit [7:0] dy);
      bit [7:0]  reference_row;
      bit [7:0]  current;
      bit [7:0]  candidate;
      bit [15:0] row_sum;
      bit [15:0] lowest_cost;
      int        lowest_lane;

      reference_row = 8'(base + 32'(row));
      for (int lane = 0; lane < LANES; lane++) begin
        row_sum = '0;
        for (int pixel = 0; pixel < 16; pixel++) begin
          current   = vector_registers[row][pixel / 4][8 * (pixel % 4) +: 8];
          candidate = pixel_of(reference_row, int'(offset) + lane + pixel);
          row_sum   = row_sum + {8'b0, (current > candidate) ? current - candidate : candidate - current};
        end
        accumulators[lane] = clear ? row_sum : accumulators[lane] + row_sum;
      end
      accumulators_loaded = 1'b1;

      if (commit) begin
        lowest_cost = accumulators[0];
        lowest_lane = 0;
        for (int lane = 1; lane < LANES; lane++) begin
          if (accumulators[lane] < lowest_cost) begin
            lowest_cost = accumulators[lane];
            lowest_lane = lane;
          end
        end
        if (lowest_cost < best_cost) begin
          best_cost = lowest_cost;
          best_dy   = dy;
          best_dx   = 8'(int'(offset) + lowest_lane - 8);
        end
      end
    endfunction

  endclass

endpackage
