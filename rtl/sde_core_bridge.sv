// Core side of the APB crossings

module sde_core_bridge
  import sde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // tracker request from the APB side
  input  logic                    trk_req,
  input  logic                    req_clear,
  input  logic [REGION_BITS-1:0]  req_region,
  output logic                    trk_ack,
  output logic [TRACKER_BITS-1:0] trk_snapshot,

  // tracker request to the velocity path
  output logic                    trk_start,
  output logic                    trk_clear,
  output logic [REGION_BITS-1:0]  trk_region,
  input  logic                    trk_done,
  input  logic [TRACKER_BITS-1:0] trk_word,
  input  logic                    trk_clearing,

  // error clear
  input  logic clear_req,
  output logic clear_ack,
  output logic clear_errors,

  // core reset report
  input  logic reset_seen,
  output logic reset_report
);

  logic trk_request;
  logic trk_busy;
  logic trk_dropped;
  logic launch;
  logic clear_request;
  logic reset_known;

  sde_sync u_trk_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (trk_req),
    .q     (trk_request)
  );

  sde_sync u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_req),
    .q     (clear_request)
  );

  sde_sync u_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_seen),
    .q     (reset_known)
  );

  // tracker handshake
  assign launch = trk_request && !trk_ack && !trk_busy && !trk_clearing;

  // An APB reset can drop the request while the velocity path still works on
  // it. Finish that request without an acknowledge, so that it is never
  // taken for the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_start <= 1'b0;
      trk_busy <= 1'b0;
      trk_dropped <= 1'b0;
      trk_ack <= 1'b0;
    end else begin
      trk_start <= launch;
      if (launch) begin
        trk_busy <= 1'b1;
      end else if (trk_done) begin
        trk_busy <= 1'b0;
      end
      if (launch) begin
        trk_dropped <= 1'b0;
      end else if (trk_busy && !trk_request) begin
        trk_dropped <= 1'b1;
      end
      if (trk_done && trk_request && !trk_dropped) begin
        trk_ack <= 1'b1;
      end else if (!trk_request) begin
        trk_ack <= 1'b0;
      end
    end
  end

  // Take the region and operation at launch, so that the APB side may load
  // the next request while this one is still running.
  always_ff @(posedge clk) begin
    if (launch) begin
      trk_clear <= req_clear;
      trk_region <= req_region;
    end
  end

  // Hold the word without reset, so that a core reset just after trk_done
  // cannot change it while the APB side takes it.
  always_ff @(posedge clk) begin
    if (trk_done) begin
      trk_snapshot <= trk_word;
    end
  end

  // error clear handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_request;
    end
  end

  assign clear_errors = clear_request && !clear_ack;

  // Keep the report raised after every core reset until the APB side has
  // seen it, because a short reset can fall between two pclk edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_report <= 1'b1;
    end else if (reset_known) begin
      reset_report <= 1'b0;
    end
  end

endmodule
