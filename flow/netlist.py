"""Connectivity queries on OpenDB shared by the floorplan scripts and the
floorplan check: names, drivers and loads through buffers and inverters."""

import re

FLOP_MASTER = re.compile(r"^(DFF|SDF)")
REPEATER_MASTER = re.compile(r"^(BUF|INV|HB)")


def plain_name(bterm):
    """Port name without the escapes that a split bus leaves, as in agent_ack_data[3]."""
    return bterm.getName().replace("\\", "")


def plain_inst_name(inst):
    """Instance name without the escapes of its generate scopes."""
    return inst.getName().replace("\\", "")


def is_flop(inst):
    return bool(FLOP_MASTER.match(inst.getMaster().getName()))


def is_repeater(inst):
    return bool(REPEATER_MASTER.match(inst.getMaster().getName()))


def data_input(flop):
    return flop.findITerm("D")


def signal_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def signal_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def driver(net):
    """The instance pin that drives a net, or None for a port or an undriven net."""
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_back(net):
    """The driving instance pin of a net, looking back through buffers and inverters."""
    source = driver(net)
    while source is not None and is_repeater(source.getInst()):
        source = driver(signal_input(source.getInst()).getNet())
    return source


def repeaters_back(net):
    """Buffers and inverters between a net and the cell that drives it."""
    found = []
    source = driver(net)
    while source is not None and is_repeater(source.getInst()):
        found.append(source.getInst())
        source = driver(signal_input(source.getInst()).getNet())
    return found


def repeaters_forward(net):
    """Buffers and inverters that a net reaches before any other cell."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_repeater(inst) and inst not in found:
                found.append(inst)
                output = signal_output(inst)
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def trace_forward(net, seen=None):
    """Instance pins that a net reaches, looking through buffers and inverters."""
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            output = signal_output(inst)
            loads.extend(trace_forward(output.getNet() if output else None, seen))
        else:
            loads.append(iterm)
    return loads
