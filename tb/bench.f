-y rtl/common
-y rtl/engine
-y rtl/top
-y tb/macros
-y tb/cells
+libext+.sv+.v
tb/ldm_tb_memory.sv
tb/ldm_tb_lite.sv
tb/skerry_ldm_tb.sv
