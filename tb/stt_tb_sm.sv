// Anqing-STT testbench SM

module stt_tb_sm
  import stt_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic [2:0]   part,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [255:0] req_x,
  output logic [255:0] req_y,
  output logic [255:0] req_z,
  output logic [15:0]  req_mask,
  output logic [3:0]   req_desc,
  output logic [7:0]   req_tag,
  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [27:0]  grp_frame,
  input  logic         grp_resident,
  input  logic [15:0]  grp_mask,
  input  logic [7:0]   grp_tag
);

  request_t current;
  bit in_reset;
  bit group_waiting;
  group_t waiting_group;
  longint valid_since;
  int stall_left;
  int ready_low_run;
  logic [7:0] next_tag;

  initial begin
    req_valid = 0;
    req_x = 0;
    req_y = 0;
    req_z = 0;
    req_mask = 0;
    req_desc = 0;
    req_tag = 0;
    grp_ready = 0;
    current = '0;
    in_reset = 1;
    group_waiting = 0;
    waiting_group = '0;
    valid_since = -1;
    stall_left = 0;
    ready_low_run = 0;
    next_tag = 0;
  end

  // present and hold a request
  task automatic present(request_t request);
    current = request;
    req_valid <= 1'b1;
    req_x <= request.x;
    req_y <= request.y;
    req_z <= request.z;
    req_mask <= request.mask;
    req_desc <= request.desc;
    req_tag <= request.tag;
    presenting[part] = 1;
    presented_desc[part] = request.desc;
  endtask

  // drive the request port
  always @(posedge core_clk) begin
    bit accepted;
    bit busy;
    request_t request;
    accepted = req_valid && req_ready;
    busy = req_valid && !accepted;
    if (req_valid && !req_ready && !core_reset) begin
      ready_low_cycles[part]++;
    end

    // note the end of a hold
    if (!req_ready) begin
      ready_low_run++;
    end else begin
      if (ready_low_run >= HOLD_CYCLES) begin
        hold_ended[part] = cycle;
      end
      ready_low_run = 0;
    end

    if (core_reset) begin
      req_valid <= 1'b0;
      presenting[part] = 0;
      send_queue[part].delete();
      in_reset = 1;
    end else begin
      // drop what reset lost
      if (in_reset) begin
        scoreboard[part].delete();
        in_reset = 0;
        accepted = 0;
      end

      if (accepted) begin
        bench::expect_request(int'(part), current);
        presenting[part] = 0;
        req_valid <= 1'b0;
      end

      if (!busy) begin
        if (send_queue[part].size() != 0) begin
          present(send_queue[part].pop_front());
        end else if (traffic_on[part] && bench::chance(request_pct)) begin
          request = current;
          if (bench::next_request(int'(part), request, next_tag)) begin
            next_tag++;
            present(request);
          end
        end
      end
    end
  end

  // take and check groups
  always @(posedge core_clk) begin
    group_t got;
    got = '{tag: grp_tag, mask: grp_mask, resident: grp_resident, frame: grp_frame};

    if (!core_reset && cycle > core_reset_rose + 8) begin
      // check a waiting group holds
      if (group_waiting && (!grp_valid || got != waiting_group)) begin
        fail($sformatf("partition %0d changed a group before it was taken: %s became valid %0d, %s", part, bench::group_text(waiting_group),
                       grp_valid, bench::group_text(got)));
      end
    end

    if (core_reset) begin
      valid_since = -1;
    end else if (grp_valid && valid_since < 0) begin
      valid_since = cycle;
    end

    if (grp_valid && grp_ready && !core_reset) begin
      bench::check_group(int'(part), got, valid_since);
      valid_since = -1;
    end
    group_waiting = grp_valid && !grp_ready && !core_reset;
    waiting_group = got;

    // apply random back-pressure
    if (ready_held[part]) begin
      grp_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      grp_ready <= 1'b0;
    end else if (stall_pct != 0 && bench::chance(stall_pct)) begin
      stall_left = stall_length;
      grp_ready <= 1'b0;
    end else begin
      grp_ready <= bench::chance(ready_pct);
    end
  end

endmodule
