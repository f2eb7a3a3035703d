# Held registers of the AHB bridge, each cleared by the other domain's reset
u_ahb_regs.held_*  u_ahb_regs.ahb_state  the AHB half loads the held request before it toggles the request, and the core half copies it only for a toggle that it sees three stages later, after the AHB-down flag; a value torn by an AHB reset is never copied
u_ahb_regs.held_*  u_ahb_regs.u_core_up_sync.q  the same load, whose enable also holds the core-up flag of the AHB domain
u_ahb_regs.resp_*  *  the core half loads the response in the cycle that toggles the acknowledge; a core reset in that cycle clears the acknowledge too, and the AHB half sees the core reset no later than any acknowledge, so a response torn by a core reset is never taken
