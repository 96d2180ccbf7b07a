// Bridge constants

package stpb_pkg;

  // FIS types
  localparam logic [7:0] FIS_REG_H2D      = 8'h27;
  localparam logic [7:0] FIS_REG_D2H      = 8'h34;
  localparam logic [7:0] FIS_SDB          = 8'hA1;
  localparam logic [7:0] FIS_DMA_SETUP    = 8'h41;
  localparam logic [7:0] FIS_DMA_ACTIVATE = 8'h39;
  localparam logic [7:0] FIS_PIO_SETUP    = 8'h5F;
  localparam logic [7:0] FIS_DATA         = 8'h46;

  // ATA commands and the NCQ error log page
  localparam logic [7:0] CMD_READ_FPDMA   = 8'h60;
  localparam logic [7:0] CMD_WRITE_FPDMA  = 8'h61;
  localparam logic [7:0] CMD_READ_LOG_EXT = 8'h2F;
  localparam logic [7:0] CMD_READ_LOG_DMA = 8'h47;
  localparam logic [7:0] LOG_PAGE_NCQ     = 8'h10;
  localparam logic [7:0] CMD_IDENTIFY     = 8'hEC;

  // Sizes
  localparam int NUM_PORTS   = 4;
  localparam int NUM_TAGS    = 32;
  localparam int QUEUE_DEPTH = 8;

  // Context states
  localparam logic [1:0] CTX_FREE       = 2'd0;
  localparam logic [1:0] CTX_AFFILIATED = 2'd1;
  localparam logic [1:0] CTX_RELEASING  = 2'd2;

  // Error status bits
  localparam int ERR_NO_CONNECTION     = 0;
  localparam int ERR_UNSUPPORTED_H2D   = 1;
  localparam int ERR_QUEUE_FULL        = 2;
  localparam int ERR_DUPLICATE_TAG     = 3;
  localparam int ERR_REJECT_LOST       = 4;
  localparam int ERR_UNALLOCATED_TAG   = 5;
  localparam int ERR_NCQ_ERROR         = 6;
  localparam int ERR_DRIVE_FRAME_ERROR = 7;
  localparam int ERR_UNEXPECTED_D2H    = 8;
  localparam int ERR_OPEN_REJECTED     = 9;
  localparam int ERR_HOST_FRAME_ERROR  = 10;
  localparam int NUM_ERRORS            = 11;

  // Fixed answers
  localparam logic [31:0] REJECT_DWORD0 = 32'h0441_4034;
  localparam logic [31:0] ABORT_DWORD0  = 32'h0441_40A1;

  // Buffer sizes
  localparam int DESCRIPTOR_DEPTH  = 8;
  localparam int ROOM_LIMIT        = 504;
  localparam int SDB_QUEUE_DEPTH   = 4;

  // marks of the serializer's answers on their way through the split
  localparam logic [1:0] SPLIT_MARK_NONE  = 2'd0;
  localparam logic [1:0] SPLIT_MARK_ERROR = 2'd1;
  localparam logic [1:0] SPLIT_MARK_ABORT = 2'd2;
  localparam int REJECT_DEPTH      = 4;

  // Context generation, advanced at every release
  localparam int EPOCH_WIDTH       = 2;

  // Drive-to-host descriptor: {kind, err, epoch, context}
  localparam int D2H_USER_WIDTH    = 1 + 1 + EPOCH_WIDTH + 3;
  localparam logic D2H_KIND_FRAME  = 1'b0;
  localparam logic D2H_KIND_SDB    = 1'b1;

  // Frame counts: drive frames per context, host frames not yet started
  localparam int D2H_COUNT_WIDTH   = 5;
  localparam int H2D_COUNT_WIDTH   = 5;

  // DMA Setup dword 0: D, 1 toward the host
  localparam int DMA_SETUP_D_BIT   = 13;

  // Context of a drive frame that has no owner, above every context
  // number, so that the sender skips the frame.
  localparam logic [2:0] D2H_NO_OWNER = 3'd7;

endpackage
