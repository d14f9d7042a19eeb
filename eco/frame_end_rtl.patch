--- a/rtl/sru_output_link.sv
+++ b/rtl/sru_output_link.sv
@@ -121,7 +121,7 @@
   end
 
   assign out_valid  = out_valid_q & rst_n_port;
-  assign out_data   = {5'd0, out_data_q};
+  assign out_data   = {4'd0, out_last_q, out_data_q};
   assign frame_done = frame_done_q;
   assign blk_credit = blk_credit_q;
   assign busy       = out_valid_q | ~blk_empty | ~ack_empty;
