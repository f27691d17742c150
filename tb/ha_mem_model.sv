module ha_mem_model
  import ha_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mc_cmd_valid,
  input  logic [63:0]  mc_cmd,
  output logic         mc_cmd_ready,
  input  logic         mc_wdata_valid,
  input  logic [511:0] mc_wdata,
  output logic         mc_wdata_ready,
  output logic         mc_rdata_valid,
  output logic [511:0] mc_rdata,
  output logic [7:0]   mc_rdata_tag,
  output logic         mc_rdata_poison,
  input  logic         mc_rdata_ready
);

  typedef struct {
    int         tag;
    line_t      line;
    longint     writes_before;            // write commands accepted ahead of it
    bit         captured;
    line_data_t data;
    bit         poison;
    longint     due;
  } pending_read_t;

  typedef struct {
    line_t line;
    bit    poison;
  } write_command_t;

  line_data_t     image[line_t];
  bit             image_poison[line_t];
  pending_read_t  pending[$];
  write_command_t commands[$];
  line_data_t     beats[$];
  longint         write_commands_seen = 0;
  longint         writes_done = 0;
  bit             returning = 0;
  longint         reads_accepted = 0;
  longint         writes_accepted = 0;
  longint         command_edges[$];       // edges of accepted commands, for the rate figures
  longint         edge_here = 0;
  longint         unpaired_commands[$];   // edges of write commands whose beat has not crossed
  int             beats_ahead = 0;        // beats that crossed before their commands

  function automatic line_data_t line_of(line_t line);
    if (image.exists(line))
      return image[line];
    return initial_line(line);
  endfunction

  function automatic bit poison_of(line_t line);
    if (image_poison.exists(line))
      return image_poison[line];
    return 1'b0;
  endfunction

  // The data of a read is fixed once every write accepted ahead of it is complete, which
  // is also before any later write can complete, since beats pair in order.
  function automatic void capture_reads();
    foreach (pending[i])
      if (!pending[i].captured && writes_done >= pending[i].writes_before) begin
        pending[i].captured = 1'b1;
        pending[i].data = line_of(pending[i].line);
        pending[i].poison = poison_of(pending[i].line);
      end
  endfunction

  // HANDSHAKES
  always @(posedge clk) begin
    edge_here++;
    if (!rst_n) begin
      pending.delete();
      commands.delete();
      beats.delete();
      unpaired_commands.delete();
      beats_ahead = 0;
      returning = 1'b0;
      write_commands_seen = writes_done;
    end else begin
      if (mc_rdata_valid && mc_rdata_ready) begin
        returning = 1'b0;
        foreach (pending[i])
          if (pending[i].tag == int'(mc_rdata_tag)) begin
            pending.delete(i);
            break;
          end
      end
      if (mc_cmd_valid && mc_cmd_ready) begin
        command_edges.push_back(edge_here);
        if (command_edges.size() > 8192)
          void'(command_edges.pop_front());
        if (mc_cmd[1:0] == MC_READ[1:0]) begin
          foreach (pending[i])
            if (pending[i].tag == int'(mc_cmd[15:8]))
              fail($sformatf("memory read tag %0d reused before its data returned", mc_cmd[15:8]));
          pending.push_back('{tag: int'(mc_cmd[15:8]), line: mc_cmd[55:22], writes_before: write_commands_seen,
                              captured: 1'b0, data: '0, poison: 1'b0,
                              due: edge_here +
                                   longint'(random_range(knobs.mem_latency_min, knobs.mem_latency_max))});
          reads_accepted++;
        end else if (mc_cmd[1:0] == MC_WRITE[1:0]) begin
          commands.push_back('{line: mc_cmd[55:22], poison: mc_cmd[2]});
          write_commands_seen++;
          if (beats_ahead > 0)
            beats_ahead--;
          else
            unpaired_commands.push_back(edge_here);
        end
      end
      if (mc_wdata_valid && mc_wdata_ready) begin
        beats.push_back(mc_wdata);
        if (unpaired_commands.size() > 0)
          void'(unpaired_commands.pop_front());
        else
          beats_ahead++;
      end
      while (commands.size() > 0 && beats.size() > 0) begin
        write_command_t command;
        command = commands.pop_front();
        image[command.line] = beats.pop_front();
        image_poison[command.line] = command.poison;
        writes_done++;
        writes_accepted++;
      end
      capture_reads();
    end
  end

  // READY AND RETURNS
  always @(negedge clk) begin
    if (!rst_n) begin
      mc_cmd_ready <= 1'b0;
      mc_wdata_ready <= 1'b0;
      mc_rdata_valid <= 1'b0;
      mc_rdata <= '0;
      mc_rdata_tag <= '0;
      mc_rdata_poison <= 1'b0;
    end else begin
      if (knobs.cmd_ready_period > 0)
        mc_cmd_ready <= (edge_count + 1) % longint'(knobs.cmd_ready_period) == 0;
      else
        mc_cmd_ready <= chance(knobs.cmd_ready_pct);
      // A lagging beat crosses the pins only once its command has waited beat_lag cycles.
      mc_wdata_ready <= chance(knobs.wdata_ready_pct) &&
                        (!knobs.wdata_ready_after_valid || mc_wdata_valid) &&
                        (knobs.beat_lag == 0 ||
                         (unpaired_commands.size() > 0 && edge_here >= unpaired_commands[0] + longint'(knobs.beat_lag)));
      if (!returning) begin
        int pick;
        pick = -1;
        foreach (pending[i])
          if (pending[i].captured && pending[i].due <= longint'(edge_count) + 1 &&
              (pick < 0 || pending[i].due < pending[pick].due))
            pick = i;
        if (pick >= 0) begin
          returning = 1'b1;
          mc_rdata_valid <= 1'b1;
          mc_rdata <= pending[pick].data;
          mc_rdata_tag <= 8'(pending[pick].tag);
          mc_rdata_poison <= pending[pick].poison;
        end else begin
          mc_rdata_valid <= 1'b0;
          if (knobs.idle_rdata_noise != 0) begin
            mc_rdata <= random_line();
            mc_rdata_tag <= 8'(random32());
            mc_rdata_poison <= random32() % 2 == 1;
          end
        end
      end
    end
  end

endmodule
