// MESI and transient-state transitions of one coherence slice
//
// Every S2 pass is decoded here from its message, the filter's state for its line and a transient state.
// Requests and snoops see the state of their line in the table (no live entry, a live entry, or an entry that
// parks snoops); completions see the state of the entry that they name. The outputs say what S2 writes into
// that entry, what it queues for the filter and which messages it emits.
module coherence_table
  import dcoh_pkg::*;
  import slice_pkg::*;
(
  input  logic [4:0] message,
  input  logic [1:0] filter_state,
  input  logic [1:0] room,
  input  logic [1:0] line_state,
  input  logic [3:0] entry_state,
  input  logic       entry_nodata,
  output logic [3:0] next_state,
  output logic       send_back,
  output logic       fields,
  output logic [1:0] way_sel,
  output logic       invalidate,
  output logic       victim,
  output logic       wake_requester,
  output logic       discard,
  output logic       xdrop,
  output logic       dreq,
  output logic [2:0] dreq_op,
  output logic       drsp,
  output logic [2:0] drsp_op,
  output logic       asnp,
  output logic       arsp,
  output logic       arsp_ram,
  output logic       rsp_op_write,
  output logic [2:0] rsp_op,
  output logic       ddata,
  output logic       ddata_kind
);

  logic [2:0] fill_op;
  logic [2:0] grant_op;

  always_comb begin
    case (message)
      M_GO_S: fill_op = ARSP_FILL_S;
      M_GO_M: fill_op = ARSP_FILL_M;
      default: fill_op = ARSP_FILL_E;
    endcase
  end

  assign grant_op = (message == M_GO_M) ? ARSP_GRANT_M : ARSP_GRANT_E;

  always_comb begin
    next_state = entry_state;
    send_back = 1'b0;
    fields = 1'b0;
    way_sel = WAY_HIT;
    invalidate = 1'b0;
    victim = 1'b0;
    wake_requester = 1'b0;
    discard = 1'b0;
    xdrop = 1'b0;
    dreq = 1'b0;
    dreq_op = message[2:0];
    drsp = 1'b0;
    drsp_op = RSP_IHITI;
    asnp = 1'b0;
    arsp = 1'b0;
    arsp_ram = 1'b0;
    rsp_op_write = 1'b0;
    rsp_op = ARSP_EVICT_DONE;
    ddata = 1'b0;
    ddata_kind = 1'b0;

    case (message)

      // reads: wait on a live line, else take the hit way, a free way or a victim
      M_RD_SHARED, M_RD_OWN, M_RD_OWN_NODATA: begin
        if (line_state != LINE_CLEAR) begin
          send_back = 1'b1;
        end else if (filter_state != SF_I) begin
          next_state = T_RD_GO;
          fields = 1'b1;
          way_sel = WAY_HIT;
          dreq = 1'b1;
        end else begin
          case (room)
            ROOM_FREE: begin
              next_state = T_RD_GO;
              fields = 1'b1;
              way_sel = WAY_FREE;
              dreq = 1'b1;
            end
            ROOM_VICTIM: begin
              next_state = T_RD_VIC;
              fields = 1'b1;
              way_sel = WAY_VICTIM;
              victim = 1'b1;
            end
            default: begin
              send_back = 1'b1;
            end
          endcase
        end
      end

      // CleanEvict: free the way and tell the host, or end here when the filter lost the line
      M_CLEAN_EVICT: begin
        if (line_state != LINE_CLEAR) begin
          send_back = 1'b1;
        end else if (filter_state == SF_I) begin
          next_state = T_EV_RSP;
          fields = 1'b1;
          arsp = 1'b1;
          rsp_op_write = 1'b1;
          rsp_op = ARSP_EVICT_DONE;
        end else begin
          next_state = T_CE_GO;
          fields = 1'b1;
          invalidate = 1'b1;
          dreq = 1'b1;
          dreq_op = REQ_CLEANEVICT;
        end
      end

      // DirtyEvict: a line left shared by a snoop goes as CleanEvict and its data is dropped
      M_DIRTY_EVICT: begin
        if (line_state != LINE_CLEAR) begin
          send_back = 1'b1;
        end else begin
          case (filter_state)
            SF_I: begin
              next_state = T_EV_RSP;
              fields = 1'b1;
              discard = 1'b1;
              arsp = 1'b1;
              rsp_op_write = 1'b1;
              rsp_op = ARSP_EVICT_DONE;
            end
            SF_S: begin
              next_state = T_CE_GO;
              fields = 1'b1;
              invalidate = 1'b1;
              discard = 1'b1;
              dreq = 1'b1;
              dreq_op = REQ_CLEANEVICT;
            end
            default: begin
              next_state = T_DE_PULL;
              fields = 1'b1;
              invalidate = 1'b1;
              dreq = 1'b1;
              dreq_op = REQ_DIRTYEVICT;
            end
          endcase
        end
      end

      M_XLATE_DROP: begin
        xdrop = 1'b1;
      end

      // host snoops, first pass and replay
      M_SNP_DATA, M_SNP_CUR, M_SNP_INV: begin
        if (line_state == LINE_BLOCKED) begin
          next_state = T_SNP_PARK;
          fields = 1'b1;
        end else if (filter_state == SF_I) begin
          next_state = T_FREE;
          drsp = 1'b1;
          drsp_op = RSP_IHITI;
        end else if ((filter_state == SF_S) && (message != M_SNP_INV)) begin
          next_state = T_FREE;
          drsp = 1'b1;
          drsp_op = RSP_SHITSE;
        end else begin
          next_state = T_SNP_ACC;
          fields = 1'b1;
          way_sel = WAY_HIT;
          asnp = 1'b1;
        end
      end

      // GO for a read; the filter was written in the GO's own S0 slot
      M_GO_S, M_GO_E, M_GO_M: begin
        case (entry_state)
          T_RD_GO: begin
            rsp_op_write = 1'b1;
            if (entry_nodata) begin
              next_state = T_RD_RSP;
              arsp = 1'b1;
              rsp_op = grant_op;
            end else begin
              next_state = T_RD_FILL;
              rsp_op = fill_op;
            end
          end
          T_RD_DATA: begin
            next_state = T_RD_RSP;
            arsp = 1'b1;
            arsp_ram = 1'b1;
            rsp_op_write = 1'b1;
            rsp_op = fill_op;
          end
          default: begin
          end
        endcase
      end

      M_GO_I: begin
        if (entry_state == T_CE_GO) begin
          next_state = T_EV_RSP;
          arsp = 1'b1;
          rsp_op_write = 1'b1;
          rsp_op = ARSP_EVICT_DONE;
        end
      end

      M_GO_WRITEPULL: begin
        case (entry_state)
          T_DE_PULL: begin
            next_state = T_DE_SENT;
            ddata = 1'b1;
            ddata_kind = 1'b0;
          end
          T_VIC_PULL: begin
            next_state = T_VIC_SENT;
            ddata = 1'b1;
            ddata_kind = 1'b0;
          end
          default: begin
          end
        endcase
      end

      // the accelerator's snoop responses; the filter was written in their own S0 slot
      M_ACC_I, M_ACC_S, M_ACC_I_FWDM, M_ACC_S_FWDM: begin
        case (entry_state)
          T_SNP_ACC: begin
            next_state = T_FREE;
            drsp = 1'b1;
            case (message)
              M_ACC_I: drsp_op = RSP_IHITSE;
              M_ACC_S: drsp_op = RSP_SHITSE;
              M_ACC_I_FWDM: drsp_op = RSP_IFWDM;
              default: drsp_op = RSP_SFWDM;
            endcase
            ddata = message[1];
            ddata_kind = 1'b1;
          end
          T_VIC_SNP: begin
            wake_requester = 1'b1;
            if (message[1]) begin
              next_state = T_VIC_PULL;
              dreq = 1'b1;
              dreq_op = REQ_DIRTYEVICT;
            end else begin
              next_state = T_FREE;
            end
          end
          default: begin
          end
        endcase
      end

      M_FILL: begin
        case (entry_state)
          T_RD_GO: begin
            next_state = T_RD_DATA;
          end
          T_RD_FILL: begin
            next_state = T_RD_RSP;
            arsp = 1'b1;
            arsp_ram = 1'b1;
          end
          default: begin
          end
        endcase
      end

      M_DSENT: begin
        case (entry_state)
          T_DE_SENT: begin
            next_state = T_EV_RSP;
            arsp = 1'b1;
            rsp_op_write = 1'b1;
            rsp_op = ARSP_EVICT_DONE;
          end
          T_VIC_SENT: begin
            next_state = T_FREE;
          end
          default: begin
          end
        endcase
      end

      default: begin
      end
    endcase
  end

endmodule
