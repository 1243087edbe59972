Release 1.5 quantity guard: a quote set or taker order of 2^20 lots or more is an error.
Applied by make to a copy of the released RTL (make eco2-src); rtl/ stays as released.

diff -ru a/rtl/llme_pkg.sv b/rtl/llme_pkg.sv
--- a/rtl/llme_pkg.sv
+++ b/rtl/llme_pkg.sv
@@ -4,6 +4,8 @@
   // Basic widths
   localparam int PRICE_W = 24;
   localparam int QTY_W = 24;
+  // Release 1.5: a quote set or taker order of 2^QTY_GUARD_BIT lots or more is a keying error
+  localparam int QTY_GUARD_BIT = 20;
   localparam int LP_W = 6;
   localparam int TIER_W = 2;
   localparam int ARRIVAL_W = 48;
diff -ru a/rtl/llme_quote_ingress.sv b/rtl/llme_quote_ingress.sv
--- a/rtl/llme_quote_ingress.sv
+++ b/rtl/llme_quote_ingress.sv
@@ -63,10 +63,14 @@
   assign arrived_update.qty = port_data[QUOTE_QTY_LSB +: QTY_W];
   // Release 1.1: a set with price 0 is an error too, like a set with quantity 0; a pull is not
   // checked
+  // Release 1.5: so is a set with a quantity of 2^20 lots or more (any of bits 23:20 set). An op
+  // with bit 1 set errs already, so bit 0 low is enough to tell a set from a pull here.
   assign arrived_update.error = port_data[QUOTE_OP_LSB + 1]
                               | ((port_data[QUOTE_OP_LSB +: 2] == QUOTE_OP_SET)
                                  & ((port_data[QUOTE_QTY_LSB +: QTY_W] == '0)
-                                    | (port_data[QUOTE_PRICE_LSB +: PRICE_W] == '0)));
+                                    | (port_data[QUOTE_PRICE_LSB +: PRICE_W] == '0)))
+                              | (~port_data[QUOTE_OP_LSB]
+                                 & (|port_data[QUOTE_QTY_LSB + QTY_GUARD_BIT +: QTY_W - QTY_GUARD_BIT]));
 
   // Skid buffer, entry 0 is the older
   logic [1:0] entry_valid;
diff -ru a/rtl/llme_taker_ingress.sv b/rtl/llme_taker_ingress.sv
--- a/rtl/llme_taker_ingress.sv
+++ b/rtl/llme_taker_ingress.sv
@@ -56,8 +56,10 @@
   assign arrived_order.qty = port_data[TAKER_QTY_LSB +: QTY_W];
   assign arrived_order.side = port_data[TAKER_SIDE_BIT];
   // Release 1.1: an order with limit 0, on either side, is an error too, like one with quantity 0
+  // Release 1.5: so is an order with a quantity of 2^20 lots or more (any of bits 23:20 set)
   assign arrived_order.error = (port_data[TAKER_QTY_LSB +: QTY_W] == '0)
                              | (port_data[TAKER_LIMIT_LSB +: PRICE_W] == '0)
+                             | (|port_data[TAKER_QTY_LSB + QTY_GUARD_BIT +: QTY_W - QTY_GUARD_BIT])
                              | (|port_data[127:TAKER_RESERVED_LSB]);
 
   // Skid buffer, entry 0 is the older
