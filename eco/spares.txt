spare_c03_SDFHx1_0     CTRL[3] register (DW_PASS)
spare_c03_INVx2_0      DW_PASS from the register's QN
spare_c03_NOR2x1_0     written bit 3 with the core reset released
spare_c03_AO22x1_0     load mux of the register
spare_c01_NOR2x1_0     read index 0 (ID)
spare_c01_NOR2x1_1     ID bit 0 cleared
spare_c01_OAI22x1_0    ID bit 1 set
spare_c01_AOI22x1_0    read index 1 (CTRL)
spare_c01_AO22x1_0     CTRL bit 3 read back
spare_c18_INVx2_0      walker's test term inverted
spare_c18_AOI22x1_0    test term gated by DW_PASS and the depth-write bit
