#!/usr/bin/env python3
"""Configuration crossing change on the freeze netlist"""
import re
import sys

CLOCK = 'clk'
HRST = 'log_rst_s'
CONFIGURED = 'configured'
FLOP = 'DFFHQNx1_ASAP7_75t_L'
INV = 'INVx1_ASAP7_75t_R'
AND2 = 'AND2x2_ASAP7_75t_R'
AND3 = 'AND3x1_ASAP7_75t_R'
OR2 = 'OR2x2_ASAP7_75t_R'
NAND3 = 'NAND3x1_ASAP7_75t_R'
HANDSHAKE_FLOPS = ['u_cfg.u_cfg_req_sync.stage1_q', 'u_cfg.u_cfg_req_sync.stage2_q',
                   'u_cfg.u_sts_req_sync.stage1_q', 'u_cfg.u_sts_req_sync.stage2_q',
                   'u_cfg.cfg_ack', 'u_cfg.sts_ack']
INSTANCE = re.compile(r'^  (\w+) (\\?\S+)\s+\((.*?)\n  \);\n', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def fail(text):
    sys.exit('rst_crossing: ' + text)


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin in ('Y', 'QN'):
                if pin in pins:
                    self.drivers[pins[pin]] = name

    def flop(self, register):
        names = [name for name in self.cells if name.startswith('\\' + register + '$')]
        if len(names) != 1:
            fail(f'{len(names)} flip-flops for {register}')
        return names[0]

    def driver(self, net):
        if net not in self.drivers:
            fail(f'no driver for {net}')
        return self.drivers[net]

    def root(self, net):
        # skip buffers
        name = self.driver(net)
        while self.cells[name][0].startswith('BUF'):
            name = self.driver(self.cells[name][1]['A'])
        return name

    def expect(self, name, prefix):
        master = self.cells[name][0]
        if not master.startswith(prefix):
            fail(f'{name} is {master}, not {prefix}')
        return self.cells[name][1]

    def replace(self, name, master, pins):
        old = re.compile(r'^  \w+ ' + re.escape(name) + r'\s+\(.*?\n  \);\n', re.M | re.S)
        new = cell_text(master, name, pins)
        self.text, count = old.subn(lambda match: new, self.text)
        if count != 1:
            fail(f'{count} instances named {name}')


def cell_text(master, name, pins):
    lines = [f'    .{pin}({net})' for pin, net in pins.items()]
    return f'  {master} {name} (\n' + ',\n'.join(lines) + '\n  );\n'


def main():
    source, target = sys.argv[1:3]
    print('rst_crossing: reading', source)
    netlist = Netlist(open(source).read())
    added = []
    wires = []

    # find the reset of clk in the handshakes' sync and acknowledge flops
    handshake_drivers = []
    for register in HANDSHAKE_FLOPS:
        data = netlist.cells[netlist.flop(register)][1]['D']
        handshake_drivers.append(netlist.driver(data))
    shared = None
    for name in handshake_drivers:
        inputs = set(netlist.expect(name, 'NOR2')[pin] for pin in ('A', 'B'))
        shared = inputs if shared is None else shared & inputs
    if shared is None or len(shared) != 1:
        fail('the handshake flops share no single reset input')
    clk_reset = shared.pop()
    print('rst_crossing: handshake flops reset by', clk_reset)

    # reset the handshakes with hresetn alone
    hrst_active = 'eco_cfg_hrst_active'
    wires.append(hrst_active)
    added.append(cell_text(INV, 'eco_cfg_hrst_inv', {'A': HRST, 'Y': hrst_active}))
    for name in handshake_drivers:
        master, pins = netlist.cells[name]
        pins = {pin: (hrst_active if net == clk_reset else net) for pin, net in pins.items()}
        netlist.replace(name, master, pins)

    # keep the arm toggle through rst_n
    seen_flop = netlist.flop('u_cfg.inj_arm_seen')
    seen_and = netlist.driver(netlist.cells[seen_flop][1]['D'])
    pins = netlist.expect(seen_and, 'AND3')
    choice = [pins[pin] for pin in ('A', 'B', 'C') if netlist.cells[netlist.driver(pins[pin])][0].startswith('AO21')]
    if len(choice) != 1 or HRST not in pins.values():
        fail(f'{seen_and} is not the toggle choice under both resets')
    netlist.replace(seen_and, AND2, {'A': choice[0], 'B': HRST, 'Y': pins['Y']})

    # take apart the arm condition of inj_retry
    retry_flop = netlist.flop('u_cfg.inj_retry')
    retry_and = netlist.driver(netlist.cells[retry_flop][1]['D'])
    pins = netlist.expect(retry_and, 'AND5')
    inputs = [pins[pin] for pin in ('A', 'B', 'C', 'D', 'E')]
    arm_flop = netlist.flop('u_regs.cfg_inj_arm')
    toggles = {netlist.cells[arm_flop][1]['QN'], netlist.cells[seen_flop][1]['QN']}
    differ = [net for net in inputs if netlist.cells[netlist.driver(net)][0].startswith('XOR2')
              and set(netlist.cells[netlist.driver(net)][1][pin] for pin in ('A', 'B')) == toggles]
    rest = [net for net in inputs if net not in differ + [HRST, CONFIGURED]]
    if len(differ) != 1 or len(rest) != 2 or HRST not in inputs or CONFIGURED not in inputs:
        fail(f'{retry_and} is not the arm condition of inj_retry')
    copy = [net for net in rest if netlist.cells[netlist.root(net)][0].startswith('NOR2')]
    clk_run = [net for net in rest if net not in copy]
    if len(copy) != 1 or len(clk_run) != 1:
        fail(f'cannot tell the copy from the reset at {retry_and}')

    # add arm_waiting and arm inj_retry from it or from a new arming
    arm_change = 'eco_cfg_arm_change'
    arm_any = 'eco_cfg_arm_any'
    waiting_qn = 'eco_cfg_arm_waiting_qn'
    waiting = 'eco_cfg_arm_waiting'
    waiting_d = 'eco_cfg_arm_waiting_d'
    wires += [arm_change, arm_any, waiting_qn, waiting, waiting_d]
    added.append(cell_text(AND2, 'eco_cfg_arm_change_and', {'A': copy[0], 'B': differ[0], 'Y': arm_change}))
    added.append(cell_text(INV, 'eco_cfg_arm_waiting_inv', {'A': waiting_qn, 'Y': waiting}))
    added.append(cell_text(OR2, 'eco_cfg_arm_any_or', {'A': arm_change, 'B': waiting, 'Y': arm_any}))
    added.append(cell_text(AND3, 'eco_cfg_arm_waiting_and', {'A': arm_any, 'B': HRST, 'C': clk_reset, 'Y': waiting_d}))
    added.append(cell_text(FLOP, '\\u_cfg.arm_waiting$_SDFF_PP0_ ',
                           {'CLK': CLOCK, 'D': waiting_d, 'QN': waiting_qn}))
    netlist.replace(retry_and, AND3, {'A': arm_any, 'B': HRST, 'C': clk_run[0], 'Y': pins['Y']})

    # show a waiting arming as pending in the snapshot
    pending_flop = netlist.flop('u_cfg.sts_inj_pending')
    pending_nand = netlist.driver(netlist.cells[pending_flop][1]['D'])
    pins = netlist.expect(pending_nand, 'NAND2')
    netlist.replace(pending_nand, NAND3, {'A': pins['A'], 'B': pins['B'], 'C': waiting_qn, 'Y': pins['Y']})

    # declare the new wires ahead of the cells and add the cells at the end
    first = INSTANCE.search(netlist.text).start()
    declarations = ''.join(f'  wire {wire};\n' for wire in wires)
    end = netlist.text.rindex('endmodule')
    netlist.text = (netlist.text[:first] + declarations + netlist.text[first:end] + ''.join(added) +
                    netlist.text[end:])
    open(target, 'w').write(netlist.text)
    print(f'rst_crossing: {len(added)} cells added, 9 changed, written to {target}')


if __name__ == '__main__':
    main()
