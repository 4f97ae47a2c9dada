// Drain, freeze and release sequence around each swap.
module drain_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,

  // DRAIN PORT
  output logic         drn_issue_req,
  input  logic         drn_issue_ack,
  output logic         drn_mtx_req,
  input  logic         drn_mtx_ack,
  output logic         drn_vec_req,
  input  logic         drn_vec_ack,
  output logic         drn_dma_ld_req,
  input  logic         drn_dma_ld_ack,
  output logic         drn_dma_st_req,
  input  logic         drn_dma_st_ack,
  output logic         drn_freeze,

  // COMMANDS FROM THE DECODER
  input  logic         preempt_start,
  input  logic [4:0]   preempt_out_slot,
  input  logic [4:0]   preempt_in_slot,
  input  logic         preempt_save,
  input  logic         preempt_restore,
  input  logic         preempt_hold,
  input  logic         resume_start,

  // STATE TO THE DECODER
  output logic         busy,             // a drain or swap is in progress
  output logic         swap_running,     // a PREEMPT is in progress and uses its slots
  output logic         fetch_pending,
  output logic         frozen,
  output logic         tenant_valid,
  output logic [4:0]   current_slot,
  output logic [4:0]   active_out_slot,
  output logic [4:0]   active_in_slot,
  output logic         active_save,
  output logic         active_restore,
  output logic         complete,
  output logic [3:0]   complete_code,
  output logic [31:0]  complete_crc,

  // SNAPSHOT UNIT
  output logic         freeze_pulse,
  output logic         job_save,
  output logic         job_restore,
  output logic         job_descriptor,
  output logic [31:0]  descriptor_crc,
  output logic [25:0]  descriptor_length,
  input  logic         job_done,
  input  logic         lc_req,
  input  logic [1:0]   lc_unit,
  input  logic [2:0]   lc_index,

  // STREAM SCHEDULER
  output logic         swap_start,
  output logic [4:0]   swap_out_slot,
  output logic [4:0]   swap_in_slot,
  output logic         swap_save,
  output logic         swap_restore,
  input  logic         swap_done,
  input  logic [31:0]  swap_save_crc,
  input  logic [25:0]  swap_save_len,
  input  logic [31:0]  swap_restore_crc,
  input  logic         swap_restore_crc_ok,
  input  logic         swap_axi_error,
  input  logic         swap_save_error,
  input  logic         snp_write_busy,

  // CONTEXT TABLE
  output logic         invalidate,
  output logic [4:0]   invalidate_slot
);

  import tongs_pkg::*;

  typedef enum logic [3:0] {
    RUN,
    DRAIN,
    FROZEN,
    SAVE,
    STREAM,
    DESCRIPTOR,
    SEM_RESTORE,
    SEM_WAIT,
    COMPLETE
  } phase_t;

  phase_t      phase;
  logic        clear;
  logic [4:0]  ack_q;                  // {dma_st, dma_ld, vec, mtx, issue}
  logic [4:0]  req;
  logic [2:0]  drain_step;
  logic        hold;
  logic        preempting;             // the drain belongs to a PREEMPT
  logic        restore_semaphores;
  logic        restore_passed;
  logic [23:0] fetched;                // counters fetched since the last release

  // The port closes one cycle before the unit reset, and the sequencer takes its reset state
  // from then on, so drn_issue_req is already up while the rest of the core is still running.
  assign clear = ~rst_n | ~port_open;

  // ACKNOWLEDGE CAPTURE
  // Not reset, so an acknowledge still high from before a core reset holds off the next request.
  always_ff @(posedge clk) begin
    ack_q <= {drn_dma_st_ack, drn_dma_ld_ack, drn_vec_ack, drn_mtx_ack, drn_issue_ack};
  end

  // SEQUENCE
  assign restore_passed = active_restore & ~swap_axi_error & swap_restore_crc_ok;

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= DRAIN;
      drain_step <= 3'd0;
      req <= 5'b00001;
      drn_freeze <= 1'b0;
      freeze_pulse <= 1'b0;
      preempting <= 1'b0;
      tenant_valid <= 1'b0;
      current_slot <= 5'd0;
      job_save <= 1'b0;
      job_restore <= 1'b0;
      job_descriptor <= 1'b0;
      swap_start <= 1'b0;
      complete <= 1'b0;
      fetched <= {24{1'b1}};
    end
    else begin
      freeze_pulse <= 1'b0;
      job_save <= 1'b0;
      job_restore <= 1'b0;
      job_descriptor <= 1'b0;
      swap_start <= 1'b0;
      complete <= 1'b0;

      if (lc_req && lc_unit != 2'd3) begin
        fetched[{lc_unit, lc_index}] <= 1'b1;
      end

      case (phase)
        RUN, FROZEN: begin
          if (preempt_start) begin
            preempting <= 1'b1;
            tenant_valid <= 1'b0;
            // Only a restore is accepted while frozen
            if (drn_freeze) begin
              phase <= STREAM;
              swap_start <= 1'b1;
            end
            else begin
              phase <= DRAIN;
              drain_step <= 3'd0;
            end
          end
          else if (resume_start) begin
            phase <= RUN;
            req <= 5'd0;
            drn_freeze <= 1'b0;
            fetched <= 24'd0;
          end
        end

        // Each request rises once its acknowledge is low and the one before it has been acknowledged.
        DRAIN: begin
          if (!req[drain_step] && !ack_q[drain_step]) begin
            req[drain_step] <= 1'b1;
          end
          if (req[drain_step] && ack_q[drain_step]) begin
            if (drain_step == 3'd4) begin
              drn_freeze <= 1'b1;
              freeze_pulse <= 1'b1;
              if (preempting) begin
                phase <= active_save ? SAVE : STREAM;
                job_save <= active_save;
                swap_start <= ~active_save;
              end
              else begin
                phase <= FROZEN;
              end
            end
            else begin
              drain_step <= drain_step + 3'd1;
            end
          end
        end

        SAVE: begin
          if (job_done) begin
            phase <= STREAM;
            swap_start <= 1'b1;
          end
        end

        STREAM: begin
          if (swap_done) begin
            if (active_save && !swap_save_error) begin
              phase <= DESCRIPTOR;
              job_descriptor <= 1'b1;
            end
            else if (restore_passed) begin
              phase <= SEM_RESTORE;
              job_restore <= 1'b1;
            end
            else begin
              phase <= COMPLETE;
            end
          end
        end

        DESCRIPTOR: begin
          if (job_done) begin
            if (restore_semaphores) begin
              phase <= SEM_RESTORE;
              job_restore <= 1'b1;
            end
            else begin
              phase <= COMPLETE;
            end
          end
        end

        SEM_RESTORE: begin
          if (job_done) begin
            phase <= SEM_WAIT;
          end
        end

        // The tenant may run only once the units have taken its semaphores, not when the
        // write has merely entered the snapshot port.
        SEM_WAIT: begin
          if (!snp_write_busy) begin
            phase <= COMPLETE;
          end
        end

        COMPLETE: begin
          complete <= 1'b1;
          preempting <= 1'b0;
          tenant_valid <= restore_semaphores;
          if (restore_semaphores) begin
            current_slot <= active_in_slot;
          end
          if (restore_semaphores && !hold) begin
            phase <= RUN;
            req <= 5'd0;
            drn_freeze <= 1'b0;
            fetched <= 24'd0;
          end
          else begin
            phase <= FROZEN;
          end
        end

        default: begin
          phase <= FROZEN;
        end
      endcase
    end
  end

  // SWAP PARAMETERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_out_slot <= 5'd0;
      active_in_slot <= 5'd0;
      active_save <= 1'b0;
      active_restore <= 1'b0;
      hold <= 1'b0;
    end
    else if (preempt_start) begin
      active_out_slot <= preempt_out_slot;
      active_in_slot <= preempt_in_slot;
      active_save <= preempt_save;
      active_restore <= preempt_restore;
      hold <= preempt_hold;
    end
  end

  // SWAP RESULT
  always_ff @(posedge clk) begin
    if (phase == STREAM && swap_done) begin
      descriptor_crc <= swap_save_crc;
      descriptor_length <= swap_save_len;
      if (swap_axi_error) begin
        complete_code <= ST_AXI_ERROR;
        complete_crc <= 32'd0;
        restore_semaphores <= 1'b0;
      end
      else if (active_restore && !swap_restore_crc_ok) begin
        complete_code <= ST_CRC_ERROR;
        complete_crc <= swap_restore_crc;
        restore_semaphores <= 1'b0;
      end
      else begin
        complete_code <= ST_SWAP_DONE;
        complete_crc <= active_save ? swap_save_crc : swap_restore_crc;
        restore_semaphores <= restore_passed;
      end
    end
  end

  // FAILED SAVE
  // A save whose writes were not all OKAY has overwritten part of the old image, so its slot is
  // no longer valid.
  always_ff @(posedge clk) begin
    if (clear)
      invalidate <= 1'b0;
    else
      invalidate <= (phase == STREAM) & swap_done & active_save & swap_save_error;
  end

  assign invalidate_slot = active_out_slot;

  // OUTPUTS
  assign drn_issue_req = req[0];
  assign drn_mtx_req = req[1];
  assign drn_vec_req = req[2];
  assign drn_dma_ld_req = req[3];
  assign drn_dma_st_req = req[4];
  assign frozen = drn_freeze;
  assign busy = (phase != RUN) && (phase != FROZEN);
  assign swap_running = preempting;
  assign fetch_pending = ~&fetched;
  assign swap_out_slot = active_out_slot;
  assign swap_in_slot = active_in_slot;
  assign swap_save = active_save;
  assign swap_restore = active_restore;

endmodule
