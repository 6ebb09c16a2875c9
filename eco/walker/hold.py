# =============================================================================
# hold.py    the 1.0 walker hold, as a function of the command registers
# =============================================================================

# The 1.0 walker hold, a single net of the routed database, paused every
# walker read. The patch finds that net by this function and ties it off, so
# that the read selection of 1.0 becomes the 1.1 request, and only the
# per-SRAM hold is new logic.

WRITE_TRIGGER = 1
WRITE_LINK = 4


def word(q, ones):
    def data(bit):
        return q(f"u_command_intake.main_data[{bit}]$_DFFE_PP_")

    def opcode(value):
        result = ones
        for bit in range(4):
            result &= data(140 + bit) if value >> bit & 1 else ~data(140 + bit)
        return result & ones

    valid = q("u_command_intake.main_valid$_DFF_P_") & ~data(139)
    link_phase = q("u_command_intake.link_phase$_DFFE_PP_")
    trigger_write = valid & opcode(WRITE_TRIGGER)
    link_read = valid & opcode(WRITE_LINK) & ~link_phase
    link_write = valid & opcode(WRITE_LINK) & link_phase

    # Forced: wait count >= {WRITE_WAIT == 0, WRITE_WAIT}
    wait = [q(f"u_command_intake.wait_count[{bit}]$_DFFE_PP_") for bit in range(6)]
    bound = [q(f"u_status_registers.write_wait[{bit}]$_DFFE_PP_") for bit in range(5)]
    zero = ones
    for bit in bound:
        zero &= ~bit
    bound.append(zero & ones)
    forced = ones
    for have, need in zip(wait, bound):
        forced = (have & ~need) | (~(have ^ need) & forced)

    return (((trigger_write | link_read) & forced) | link_write) & ones
