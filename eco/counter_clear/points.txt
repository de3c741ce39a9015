384 u_stat_counters.g_counter[[]*[]].value[[]*[]]
12 u_stat_counters.g_counter[[]*[]].u_gate.u_icg
1 u_reg_port.reg_rdata[[]8[]]
1 u_reg_port.reg_rdata[[]9[]]
