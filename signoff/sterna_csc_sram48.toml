# STERNA-CSC sign-off settings of the layouts with the 256x48 line store

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "APB addresses are word aligned, so the two low address bits are ignored, and no register is wider than 16 bits"
