# NEW REGISTERS
u_csr.idle_fills[0]$_SDFFE_PP0P_
u_csr.idle_fills[1]$_SDFFE_PP0P_
u_csr.idle_fills[2]$_SDFFE_PP0P_
u_csr.idle_fills[3]$_SDFFE_PP0P_
u_csr.idle_fills[4]$_SDFFE_PP0P_
u_csr.idle_fills[5]$_SDFFE_PP0P_
u_csr.idle_fills[6]$_SDFFE_PP0P_
u_csr.idle_fills[7]$_SDFFE_PP0P_
u_csr.idle_fills[8]$_SDFFE_PP0P_
u_csr.idle_fills[9]$_SDFFE_PP0P_
u_csr.idle_fills[10]$_SDFFE_PP0P_
u_csr.idle_fills[11]$_SDFFE_PP0P_
u_csr.idle_fills[12]$_SDFFE_PP0P_
u_csr.idle_fills[13]$_SDFFE_PP0P_
u_csr.idle_fills[14]$_SDFFE_PP0P_
u_csr.idle_fills[15]$_SDFFE_PP0P_
u_csr.idle_fills[16]$_SDFFE_PP0P_
u_csr.idle_fills[17]$_SDFFE_PP0P_
u_csr.idle_fills[18]$_SDFFE_PP0P_
u_csr.idle_fills[19]$_SDFFE_PP0P_
u_csr.idle_fills[20]$_SDFFE_PP0P_
u_csr.idle_fills[21]$_SDFFE_PP0P_
u_csr.idle_fills[22]$_SDFFE_PP0P_
u_csr.idle_fills[23]$_SDFFE_PP0P_
u_csr.idle_fills[24]$_SDFFE_PP0P_
u_csr.idle_fills[25]$_SDFFE_PP0P_
u_csr.idle_fills[26]$_SDFFE_PP0P_
u_csr.idle_fills[27]$_SDFFE_PP0P_
u_csr.idle_fills[28]$_SDFFE_PP0P_
u_csr.idle_fills[29]$_SDFFE_PP0P_
u_csr.idle_fills[30]$_SDFFE_PP0P_
u_csr.idle_fills[31]$_SDFFE_PP0P_
u_csr.idle_fill_seen$_SDFF_PP0_
u_grant_buf.idle_fill$_SDFF_PP0_

# READ DATA AND ERROR OF THE REGISTER FILE
u_csr.core_err$_DFFE_PP_
u_csr.core_rdata[0]$_DFFE_PP_
u_csr.core_rdata[1]$_DFFE_PP_
u_csr.core_rdata[2]$_DFFE_PP_
u_csr.core_rdata[3]$_DFFE_PP_
u_csr.core_rdata[4]$_DFFE_PP_
u_csr.core_rdata[5]$_DFFE_PP_
u_csr.core_rdata[6]$_DFFE_PP_
u_csr.core_rdata[7]$_DFFE_PP_
u_csr.core_rdata[8]$_DFFE_PP_
u_csr.core_rdata[9]$_DFFE_PP_
u_csr.core_rdata[10]$_DFFE_PP_
u_csr.core_rdata[11]$_DFFE_PP_
u_csr.core_rdata[12]$_DFFE_PP_
u_csr.core_rdata[13]$_DFFE_PP_
u_csr.core_rdata[14]$_DFFE_PP_
u_csr.core_rdata[15]$_DFFE_PP_
u_csr.core_rdata[16]$_DFFE_PP_
u_csr.core_rdata[17]$_DFFE_PP_
u_csr.core_rdata[18]$_DFFE_PP_
u_csr.core_rdata[19]$_DFFE_PP_
u_csr.core_rdata[20]$_DFFE_PP_
u_csr.core_rdata[21]$_DFFE_PP_
u_csr.core_rdata[22]$_DFFE_PP_
u_csr.core_rdata[23]$_DFFE_PP_
u_csr.core_rdata[24]$_DFFE_PP_
u_csr.core_rdata[25]$_DFFE_PP_
u_csr.core_rdata[26]$_DFFE_PP_
u_csr.core_rdata[27]$_DFFE_PP_
u_csr.core_rdata[28]$_DFFE_PP_
u_csr.core_rdata[29]$_DFFE_PP_
u_csr.core_rdata[30]$_DFFE_PP_
u_csr.core_rdata[31]$_DFFE_PP_
