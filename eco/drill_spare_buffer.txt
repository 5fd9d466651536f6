# Drill of the metal-only ECO stage on a copy of the final layout; it changes no function.
# net1169 is a repair buffer's output in the AXI4-Lite configuration registers, with 49 loads
# and 1.2 ns of setup and 140 ps of hold slack. Its eight AO33 loads within 5 um of spare group
# 86 move behind that group's BUFx4.
connect spare_86_buf4_0 A net1169
connect spare_86_buf4_0 Y net1169_spare
connect u_config_regs._1966_ A1 net1169_spare
connect u_config_regs._1966_ B1 net1169_spare
connect u_config_regs._1967_ A1 net1169_spare
connect u_config_regs._1967_ B1 net1169_spare
connect u_config_regs._1968_ A1 net1169_spare
connect u_config_regs._1968_ B1 net1169_spare
connect u_config_regs._1969_ A1 net1169_spare
connect u_config_regs._1969_ B1 net1169_spare
connect u_config_regs._1972_ A1 net1169_spare
connect u_config_regs._1972_ B1 net1169_spare
connect u_config_regs._1973_ A1 net1169_spare
connect u_config_regs._1973_ B1 net1169_spare
connect u_config_regs._1974_ A1 net1169_spare
connect u_config_regs._1974_ B1 net1169_spare
connect u_config_regs._1975_ A1 net1169_spare
connect u_config_regs._1975_ B1 net1169_spare
