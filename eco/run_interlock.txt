# ==============================================================================
# run_interlock.txt : RUN interlock of release 1.4 as a spare-cell change
# ==============================================================================

# Signals of the routed layout
pin       run_state_n   u_regs.cfg_run$_SDFFE_PP0P_/QN
pin       run_next_old  u_regs.cfg_run$_SDFFE_PP0P_/D
pin       rdata4_old    u_regs.mbox_rdata[4]$_DFFE_PP_/D
clock     regs_clock    u_regs.cfg_run$_SDFFE_PP0P_/CLK

function  fit_idle      ~({u_fit.clear_active} | {u_fit.wait_active} | {u_fit.phase_pattern} | {u_fit.phase_hist} | {u_fit.phase_tail} | {u_fit.phase_ddj} | {u_fit.access_state[0]} | {u_fit.access_state[1]} | {u_fit.access_state[2]}) within u_regs.mbox_rdata[1]$_DFFE_PP_/D

function  status_read_n ~({u_regs.access_active} & ~{u_regs.access_write} & {u_sync_smp_reset.second_stage} & {u_sync_ring_reset_smp.second_stage} & ~{u_regs.access_addr[11]} & ~{u_regs.access_addr[10]} & ~{u_regs.access_addr[9]} & ~{u_regs.access_addr[8]} & ~{u_regs.access_addr[7]} & ~{u_regs.access_addr[6]} & ~{u_regs.access_addr[5]} & ~{u_regs.access_addr[4]} & ~{u_regs.access_addr[3]} & ~{u_regs.access_addr[2]} & {u_regs.access_addr[1]} & ~{u_regs.access_addr[0]}) within u_regs.bank_refused$_SDFFE_PP0P_/D u_regs.mbox_rdata[3]$_DFFE_PP_/D

function  flag_clear    ~{u_sync_smp_reset.second_stage} | ({u_regs.access_active} & ~{u_regs.access_write} & {u_sync_ring_reset_smp.second_stage} & ~{u_regs.access_addr[11]} & ~{u_regs.access_addr[10]} & ~{u_regs.access_addr[9]} & ~{u_regs.access_addr[8]} & ~{u_regs.access_addr[7]} & ~{u_regs.access_addr[6]} & ~{u_regs.access_addr[5]} & ~{u_regs.access_addr[4]} & ~{u_regs.access_addr[3]} & ~{u_regs.access_addr[2]} & {u_regs.access_addr[1]} & ~{u_regs.access_addr[0]}) within u_regs.bank_refused$_SDFFE_PP0P_/D

# RUN may rise only while the fit is idle
cell      run_state     inv    A=run_state_n
cell      blocked       nor2   A=run_state B=fit_idle
cell      run_next      ao22   A1=run_next_old A2=run_state B1=run_next_old B2=fit_idle

# Refused set, held until a STATUS read or a clk_smp reset
cell      refused_n     nand2  A=run_next_old B=blocked
cell      hold_n        ao22   A1=flag_n A2=refused_n B1=flag_n B2=refused_n
cell      flag_next     nor2   A=flag_clear B=hold_n
cell      flag_n        dff    CLK=regs_clock D=flag_next

# STATUS[4]
cell      flag_read     nor2   A=status_read_n B=flag_n
cell      rdata4_next   ao22   A1=rdata4_old A2=rdata4_old B1=flag_read B2=flag_read

sink      u_regs.cfg_run$_SDFFE_PP0P_/D       run_next
sink      u_regs.mbox_rdata[4]$_DFFE_PP_/D    rdata4_next
