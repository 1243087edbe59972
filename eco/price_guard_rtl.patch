--- a/rtl/llme_quote_ingress.sv
+++ b/rtl/llme_quote_ingress.sv
@@ -61,9 +61,12 @@
   assign arrived_update.tier = port_data[QUOTE_TIER_LSB +: TIER_W];
   assign arrived_update.price = port_data[QUOTE_PRICE_LSB +: PRICE_W];
   assign arrived_update.qty = port_data[QUOTE_QTY_LSB +: QTY_W];
+  // Release 1.1: a set with price 0 is an error too, like a set with quantity 0; a pull is not
+  // checked
   assign arrived_update.error = port_data[QUOTE_OP_LSB + 1]
                               | ((port_data[QUOTE_OP_LSB +: 2] == QUOTE_OP_SET)
-                                 & (port_data[QUOTE_QTY_LSB +: QTY_W] == '0));
+                                 & ((port_data[QUOTE_QTY_LSB +: QTY_W] == '0)
+                                    | (port_data[QUOTE_PRICE_LSB +: PRICE_W] == '0)));
 
   // Skid buffer, entry 0 is the older
   logic [1:0] entry_valid;
--- a/rtl/llme_taker_ingress.sv
+++ b/rtl/llme_taker_ingress.sv
@@ -55,7 +55,9 @@
   assign arrived_order.limit = port_data[TAKER_LIMIT_LSB +: PRICE_W];
   assign arrived_order.qty = port_data[TAKER_QTY_LSB +: QTY_W];
   assign arrived_order.side = port_data[TAKER_SIDE_BIT];
+  // Release 1.1: an order with limit 0, on either side, is an error too, like one with quantity 0
   assign arrived_order.error = (port_data[TAKER_QTY_LSB +: QTY_W] == '0)
+                             | (port_data[TAKER_LIMIT_LSB +: PRICE_W] == '0)
                              | (|port_data[127:TAKER_RESERVED_LSB]);
 
   // Skid buffer, entry 0 is the older
