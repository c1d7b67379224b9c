"""Functions of the base registers that ECO B re-drives in the routed netlist."""

LOW_FIELD = (0, 1)
HIGH_FIELD = range(6, 12)
INDEX = range(2, 6)


def access_address(q, bit):
    held = q("u_regs.read_held")
    return (held & q(f"u_regs.read_addr[{bit}]")) | (~held & q(f"u_regs.write_addr[{bit}]"))


def access_core(q):
    """The slave forwards an address to the core: word index 1 to 9, no other bit set."""
    held = q("u_regs.read_held")
    zero = held & ~held
    outside = zero
    for bit in list(LOW_FIELD) + list(HIGH_FIELD):
        outside = outside | access_address(q, bit)
    index = [access_address(q, bit) for bit in INDEX]
    core = zero
    for value in range(1, 10):
        term = ~zero
        for position in range(4):
            term = term & (index[position] if (value >> position) & 1 else ~index[position])
        core = core | term
    return ~outside & core


FUNCTIONS = {"access_core": access_core}

# Addresses mostly in the low words, so that the decode sees every index
BIAS = {"u_regs.read_addr*": 0.15, "u_regs.write_addr*": 0.15}
