--- a/rtl/wola_chip.sv
+++ b/rtl/wola_chip.sv
@@ -61,29 +61,35 @@
   wire [15:0] afe_rcv;
   wire        afe_rcv_strobe;
 
+  // microphone inputs behind each pad's series resistor and secondary diodes
+  wire        afe_mic0_p;
+  wire        afe_mic0_n;
+  wire        afe_mic1_p;
+  wire        afe_mic1_n;
+
   // south, west to east
   (* keep *)
   sg13g2_IOPadAnalog u_pad_mic0_p (
     .pad   (mic0_p),
-    .padres()
+    .padres(afe_mic0_p)
   );
 
   (* keep *)
   sg13g2_IOPadAnalog u_pad_mic0_n (
     .pad   (mic0_n),
-    .padres()
+    .padres(afe_mic0_n)
   );
 
   (* keep *)
   sg13g2_IOPadAnalog u_pad_mic1_p (
     .pad   (mic1_p),
-    .padres()
+    .padres(afe_mic1_p)
   );
 
   (* keep *)
   sg13g2_IOPadAnalog u_pad_mic1_n (
     .pad   (mic1_n),
-    .padres()
+    .padres(afe_mic1_n)
   );
 
   (* keep *)
@@ -329,10 +335,10 @@
     .mic_strobe(afe_mic_strobe),
     .rcv_data  (afe_rcv),
     .rcv_strobe(afe_rcv_strobe),
-    .mic0_p    (mic0_p),
-    .mic0_n    (mic0_n),
-    .mic1_p    (mic1_p),
-    .mic1_n    (mic1_n),
+    .mic0_p    (afe_mic0_p),
+    .mic0_n    (afe_mic0_n),
+    .mic1_p    (afe_mic1_p),
+    .mic1_n    (afe_mic1_n),
     .vref      (vref),
     .mic_bias  (mic_bias),
     .rcv_p     (rcv_p),
