Release 1.1: the reference model floors the east components at -127.

Only the values written to e_data change. The rotators keep -128, so every
ML sum and phase stays as in release 1.0.

--- a/model/cpe_model.py
+++ b/model/cpe_model.py
@@ -93,6 +93,10 @@
     return max(-128, min(127, value))
 
 
+def east_limit(symbol):
+    return tuple(max(-127, value) for value in symbol)
+
+
 def atan12(x, y, width):
     low = -(1 << (width - 1))
     high = (1 << (width - 1)) - 1
@@ -541,11 +545,14 @@
                 if out_cycle >= cycles or out_cycle > segment["end"]:
                     continue
                 fmt = sum(tag << (2 * k) for k, tag in enumerate(block["tags"]))
+                # Only the east ports floor at -127. The rotators keep -128,
+                # because a floor there would move the ML sums and later phases.
+                east = [east_limit(symbol) for symbol in block["ml2_out"]]
                 outputs[out_cycle].update({
                     "e_valid": 1,
                     "e_sof":   block["sof"],
                     "e_fmt":   fmt,
-                    "e_data":  pack_symbols(block["ml2_out"]),
+                    "e_data":  pack_symbols(east),
                 })
         return outputs
 
