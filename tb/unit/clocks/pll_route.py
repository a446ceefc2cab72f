# post-route: print where each pll sits and the routed path into its CLKI
def uphill(net, wire):
    path = [str(wire)]
    for _ in range(64):
        pip = net.wires[wire].pip
        found = None
        for candidate in ctx.getPipsUphill(wire):
            if candidate == pip:
                found = candidate
                break
        if found is None:
            break
        wire = ctx.getPipSrcWire(found)
        path.append(str(wire))
    return path

for name in ("clocks.pll_a", "clocks.pll_b"):
    cell = ctx.cells[name]
    wire = ctx.getBelPinWire(cell.bel, "CLKI")
    net = ctx.getBoundWireNet(wire)
    driver = net.driver.cell
    print("PLLCHECK", name, cell.bel, net.name, driver.name, driver.bel, " <- ".join(uphill(net, wire)))
