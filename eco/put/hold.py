# =============================================================================
# hold.py    the 1.1 put-field hold, as a function of the command registers
# =============================================================================

# The 1.1 put-field hold is a single net of the routed database, which
# pauses every pick. The patch finds that net by this function, takes its
# loads off it, and uses it as the hold that each entry compares with its own
# put-field SRAM.

WRITE_PUT = 2


def word(q, ones):
    def data(bit):
        return q(f"u_command_intake.main_data[{bit}]$_DFFE_PP_")

    opcode = ones
    for bit in range(4):
        opcode &= data(140 + bit) if WRITE_PUT >> bit & 1 else ~data(140 + bit)
    put_write = q("u_command_intake.main_valid$_DFF_P_") & ~data(139) & opcode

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

    return put_write & forced & ones
