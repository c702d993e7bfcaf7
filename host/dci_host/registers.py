# =============================================================================
#  registers.py : register names, addresses and fields
# =============================================================================

PORTS = 4

# -----------------------------------------------------------------------------
#  Engine registers
# -----------------------------------------------------------------------------

ADDRESSES = {
    "ID":                 0x0000,
    "CONFIGURATION":      0x0001,
    "CONTROL":            0x0002,
    "STATUS":             0x0003,
    "CREDITS":            0x0004,
    "IDLE_TIME":          0x0005,
    "RETRANSMIT_TIME":    0x0006,
    "RETRY_LIMIT":        0x0007,
    "DESTINATION_PREFIX": 0x0008,
    "SOURCE_HIGH":        0x0009,
    "SOURCE_LOW":         0x000A,
    "REJECTED":           0x000B,
    "REJECTS_LOST":       0x000C,
    "FREE_CONTEXTS":      0x000D,
    "WAITING_REQUESTS":   0x000E,
    "TRACE_CONTROL":      0x0010,
    "TRACE_TRIGGER_KIND": 0x0011,
    "TRACE_STATUS":       0x0012,
    "TRACE_LOST":         0x0013,
    "TRACE_WRITTEN":      0x0014,
    "TRACE_PEAK":         0x0015,
}

PORT_COUNTERS = ("FRAMES_SENT", "FRAMES_RECEIVED", "FRAMES_DROPPED", "RETRANSMISSIONS",
                 "LINK_LOSSES")
for _port in range(PORTS):
    for _offset, _name in enumerate(PORT_COUNTERS):
        ADDRESSES[f"{_name}_{_port}"] = 0x0020 + 16 * _port + _offset

# -----------------------------------------------------------------------------
#  Shell registers
# -----------------------------------------------------------------------------

ADDRESSES.update({
    "LINK_STATE":            0x0100,
    "LINK_CAUSE":            0x0101,
    "PHY_CONTROL":           0x0102,
    "PHY_ADDRESS":           0x0103,
    "MDIO_LEFT":             0x0104,
    "MDIO_RIGHT":            0x0105,
    "BRIDGE_WATCHDOG_TRIPS": 0x0110,
    "MEMORY_STATUS":         0x0140,
    "MEMORY_LOST_READS":     0x0141,
    "MEMORY_RESETS":         0x0142,
    "CLOCK_STATUS":          0x0180,
    "RESET_STATUS":          0x0181,
    "CLOCK_EVENTS":          0x0182,
    "DOMAIN_RESET":          0x0183,
})
for _port in range(PORTS):
    ADDRESSES[f"LINK_EVENTS_{_port}"]      = 0x0108 + _port
    ADDRESSES[f"WATCHDOG_TRIPS_{_port}"]   = 0x010C + _port
    ADDRESSES[f"MAC_FRAMES_SENT_{_port}"]     = 0x0120 + 4 * _port
    ADDRESSES[f"MAC_FRAMES_RECEIVED_{_port}"] = 0x0121 + 4 * _port
    ADDRESSES[f"FCS_ERRORS_{_port}"]          = 0x0122 + 4 * _port
    ADDRESSES[f"OVERFLOW_DROPS_{_port}"]      = 0x0123 + 4 * _port
for _device, _base in (("A", 0x0148), ("B", 0x0150)):
    for _offset, _name in enumerate(("READS", "WRITES", "BUSY", "DATA", "REFRESHES")):
        ADDRESSES[f"SDRAM_{_device}_{_name}"] = _base + _offset

NAMES = {address: name for name, address in ADDRESSES.items()}

COUNTERS = (["REJECTED", "REJECTS_LOST"]
            + [f"{name}_{port}" for port in range(PORTS) for name in PORT_COUNTERS]
            + [f"MAC_{name}_{port}" for port in range(PORTS)
               for name in ("FRAMES_SENT", "FRAMES_RECEIVED")]
            + [f"{name}_{port}" for port in range(PORTS)
               for name in ("FCS_ERRORS", "OVERFLOW_DROPS", "LINK_EVENTS", "WATCHDOG_TRIPS")]
            + ["BRIDGE_WATCHDOG_TRIPS", "MEMORY_LOST_READS", "MEMORY_RESETS"]
            + [f"SDRAM_{device}_{name}" for device in "AB"
               for name in ("READS", "WRITES", "BUSY", "DATA", "REFRESHES")])

STATUS_REGISTERS = ("ID", "CONFIGURATION", "CONTROL", "STATUS", "CREDITS", "FREE_CONTEXTS",
                    "WAITING_REQUESTS", "IDLE_TIME", "RETRANSMIT_TIME", "RETRY_LIMIT",
                    "TRACE_CONTROL", "TRACE_STATUS", "TRACE_LOST", "TRACE_WRITTEN",
                    "TRACE_PEAK", "LINK_STATE", "CLOCK_STATUS", "RESET_STATUS", "CLOCK_EVENTS",
                    "DOMAIN_RESET", "MEMORY_STATUS")

# -----------------------------------------------------------------------------
#  Reset values of the registers that a core reset restores
# -----------------------------------------------------------------------------

RESET_VALUES = {
    "CONTROL":            0x000000F1,
    "IDLE_TIME":          0x0000000A,
    "RETRANSMIT_TIME":    0x00000064,
    "RETRY_LIMIT":        0x00000004,
    "DESTINATION_PREFIX": 0x02000001,
    "SOURCE_HIGH":        0x00000200,
    "SOURCE_LOW":         0x00000000,
    "TRACE_TRIGGER_KIND": 0x0000000C,
}

# -----------------------------------------------------------------------------
#  Bits
# -----------------------------------------------------------------------------

CONTROL_ENABLE     = 0x1
CONTROL_PORT_SHIFT = 4

TRACE_ARM          = 0x1
TRACE_FORCE        = 0x2
TRACE_SOURCE_SHIFT = 4
TRACE_CLASS_SHIFT  = 16

TRACE_CLASSES = {"binding": 0, "queue": 1, "rejection": 2, "link": 3,
                 "transmit": 4, "receive": 5}
TRACE_SOURCES = {"arm": 0, "force": 1, "kind": 2, "external": 3}

# The core bit of DOMAIN_RESET requests the reset pin's sequence.
DOMAIN_TRANSMIT = 0x01
DOMAIN_SDRAM    = 0x02
DOMAIN_BRIDGE   = 0x04
DOMAIN_CORE     = 0x08

# -----------------------------------------------------------------------------
#  Fields, (name, msb, lsb)
# -----------------------------------------------------------------------------

FIELDS = {
    "ID":              (("design", 31, 16), ("revision", 15, 0)),
    "CONFIGURATION":   (("descriptors", 31, 16), ("contexts", 15, 0)),
    "CONTROL":         (("enable", 0, 0), ("port_enable", 7, 4)),
    "STATUS":          (("port_up", 3, 0), ("port_live", 7, 4)),
    "CREDITS":         (("free_descriptors", 11, 0),),
    "FREE_CONTEXTS":   (("free_contexts", 9, 0),),
    "WAITING_REQUESTS": (("waiting", 11, 0),),
    "IDLE_TIME":       (("us", 15, 0),),
    "RETRANSMIT_TIME": (("us", 15, 0),),
    "RETRY_LIMIT":     (("resends", 7, 0),),
    "TRACE_CONTROL":   (("arm", 0, 0), ("source", 5, 4), ("class_mask", 21, 16)),
    "TRACE_STATUS":    (("unread", 12, 0), ("triggered", 16, 16), ("full", 17, 17),
                        ("snapshot", 18, 18)),
    "TRACE_LOST":      (("records", 31, 0),),
    "TRACE_WRITTEN":   (("records", 31, 0),),
    "TRACE_PEAK":      (("unread", 12, 0),),
    "LINK_STATE":      (("port_up", 3, 0), ("clock_good", 7, 4), ("bridge_clock_good", 8, 8),
                        ("inband_up", 15, 12), ("interrupt", 19, 16), ("bmsr_link", 23, 20),
                        ("phy_reset", 27, 24)),
    "CLOCK_STATUS":    (("core_pll", 0, 0), ("memory_pll", 1, 1), ("bridge_clock", 2, 2),
                        ("receive_clock", 7, 4)),
    "RESET_STATUS":    (("transmit", 0, 0), ("sdram", 1, 1), ("bridge_closed", 2, 2),
                        ("receive", 7, 4)),
    "CLOCK_EVENTS":    (("memory_pll_lost", 1, 1), ("bridge_clock_bad", 2, 2),
                        ("receive_clock_bad", 7, 4)),
    "DOMAIN_RESET":    (("transmit", 0, 0), ("sdram", 1, 1), ("bridge", 2, 2), ("core", 3, 3),
                        ("receive", 7, 4)),
    "MEMORY_STATUS":   (("sdram_a", 0, 0), ("sdram_b", 1, 1), ("flushing", 2, 2)),
}


class RegisterNameError(ValueError):
    pass


def address_of(register):
    if isinstance(register, int):
        if not 0 <= register <= 0x01FF:
            raise RegisterNameError(f"register address {register:#x} is outside 0x0000 to 0x01FF")
        return register
    text = register.strip()
    if text.upper() in ADDRESSES:
        return ADDRESSES[text.upper()]
    try:
        address = int(text, 0)
    except ValueError:
        raise RegisterNameError(f"unknown register {register}") from None
    return address_of(address)


def name_of(address):
    return NAMES.get(address, f"0x{address:04x}")


def decode(register, value):
    name = name_of(address_of(register))
    return {field: (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)
            for field, msb, lsb in FIELDS.get(name, ())}
