"""Outline of ivh_top in um, from the tile's size and flow/floorplan.toml.

Run with the tile's width and height, it prints the outline as a Tcl dictionary.
"""

import math
import sys

import settings

PIN_PITCH_UM = 0.048    # M4 and M5 tracks, the layers of the tile's signal pins
PIN_OFFSET_UM = 0.012


def snap_up(value, step, origin=0.0):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def r0_on_track(position):
    """Origin of an R0 tile whose pins land on the top's tracks."""
    return round(snap_up(position, PIN_PITCH_UM), 4)


def r180_on_track(position, span):
    """Origin of an R180 tile whose pins land on the top's tracks.

    Turned R180, a pin at local p lands at origin + span - p, so the origin
    plus the span must sit at twice the track offset.
    """
    shift = (2 * PIN_OFFSET_UM - (position + span)) % PIN_PITCH_UM
    return round(position + shift, 4)


class TopGeometry:
    """From the south: die margin, south strip, halo, south tile row, halo,
    spine, halo, north tile row, halo, north strip, die margin. From the
    west: die margin, west column, halo, four tiles with channels between
    them, halo, east column, die margin."""

    def __init__(self, tile_width, tile_height, config=None):
        config = config or settings.load()
        grid = config["grid"]
        top = config["top"]
        row = grid["row_um"]
        site = grid["site_um"]
        margin = top["core_margin_um"]
        halo = top["macro_halo_um"]
        self.names = top["tiles"]
        self.config_top = top
        self.site = site
        self.tile_width = tile_width
        self.tile_height = tile_height
        self.halo = halo
        self.core_lx = margin
        self.core_ly = margin

        # ROWS, SOUTH TO NORTH
        strip = top["strip_rows"] * row
        self.south_strip = (self.core_ly, self.core_ly + strip)
        self.south_tile_y = r180_on_track(self.south_strip[1] + halo, tile_height)
        spine_ly = snap_up(self.south_tile_y + tile_height + halo, row, self.core_ly)
        self.spine = (spine_ly, spine_ly + top["spine_rows"] * row)
        self.north_tile_y = r0_on_track(self.spine[1] + halo)
        north_strip_ly = snap_up(self.north_tile_y + tile_height + halo, row, self.core_ly)
        self.north_strip = (north_strip_ly, north_strip_ly + strip)
        self.core_uy = self.north_strip[1]
        self.die_height = round(self.core_uy + margin, 4)

        # COLUMNS, WEST TO EAST
        self.west_column = (self.core_lx, snap_up(self.core_lx + top["west_column_um"], site, self.core_lx))
        first_x = self.west_column[1] + halo
        pitch = tile_width + top["channel_um"]
        self.north_tile_x = [r0_on_track(first_x + index * pitch) for index in range(4)]
        self.south_tile_x = [r180_on_track(first_x + index * pitch, tile_width) for index in range(4)]
        east_lx = max(self.north_tile_x[-1], self.south_tile_x[-1]) + tile_width + halo
        self.east_column = (east_lx, snap_up(east_lx + top["east_column_um"], site, self.core_lx))
        self.core_ux = self.east_column[1]
        self.die_width = round(self.core_ux + margin, 4)

    def tiles(self):
        """(instance, x, y, orientation) of the eight tiles, north row first."""
        placed = []
        for name, x in zip(self.names["north"], self.north_tile_x):
            placed.append((name, x, self.north_tile_y, "R0"))
        for name, x in zip(self.names["south"], self.south_tile_x):
            placed.append((name, x, self.south_tile_y, "R180"))
        return placed

    def tile_row(self, orientation):
        """Box over one row of tiles with their halos, between the columns."""
        y = self.north_tile_y if orientation == "R0" else self.south_tile_y
        return (self.west_column[1], y - self.halo, self.east_column[0], y + self.tile_height + self.halo)

    def bumps(self, pitch, footprint):
        """(x, y, net) of every bump of the staggered array.

        Sites stand on a grid of half the pitch, on every other point, so
        that bumps are a pitch apart along each row and each column. One row
        is centred on the spine and one column on the home region. A bump
        over a tile row carries VDD_RING or VSS, any other VDD or VSS, in
        turn along its row from the west, so that the home node at the
        spine's west end has a VDD bump. The home region's column carries
        VDD at the spine and VSS in the other rows, so that its cells have
        both nets within a row pitch. Columns and rows whose pads would not
        fit on the die are left out.
        """
        half = pitch / 2
        centre_y = (self.spine[0] + self.spine[1]) / 2
        first_x = (self.west_column[0] + self.west_column[1]) / 2
        columns = int((self.die_width - footprint / 2 - first_x) // half)
        rows = int((min(centre_y, self.die_height - centre_y) - footprint / 2) // half)
        tile_bands = [self.tile_row(orientation)[1::2] for orientation in ("R0", "R180")]
        bumps = []
        for row in range(-rows, rows + 1):
            y = centre_y + row * half
            over_tiles = any(low <= y <= high for low, high in tile_bands)
            nets = ("VDD_RING", "VSS") if over_tiles else ("VDD", "VSS")
            sites = [column for column in range(columns + 1) if (column + row) % 2 == 0]
            for order, column in enumerate(sites):
                x = first_x + column * half
                net = nets[order % 2]
                if column == 0:
                    net = "VDD" if row == 0 else "VSS"
                bumps.append((round(x, 3), round(y, 3), net))
        return bumps

    def ring_links(self):
        """x centres of the two VDD_RING M9 straps that join the tile rows
        across the spine, one in each column, clear of the column's own M9
        pairs."""
        m9 = self.config_top["grid"]["m9"]
        clearance = m9["spacing"]
        pair = 2 * m9["width"] + m9["spacing"]
        width = self.config_top["grid"]["ring_link_width_um"]
        taken = []
        # pdngen's offset is the centre of a pair's first strap.
        x = self.core_lx + m9["offset"]
        while x < self.core_ux:
            taken.append((x - m9["width"] / 2 - clearance, x - m9["width"] / 2 + pair + clearance))
            x += m9["pitch"]
        links = []
        for low, high in (self.west_column, self.east_column):
            centre = low + width / 2 + clearance
            while centre + width / 2 + clearance <= high:
                if not any(start < centre + width / 2 and centre - width / 2 < end for start, end in taken):
                    links.append(round(centre, 3))
                    break
                centre += 0.048
            else:
                raise SystemExit(f"no room for a VDD_RING link between {low} and {high}")
        return links

    def channel_feeds(self):
        """(x, low, high) of a VDD M9 strap down the middle of each channel,
        from a strip to the spine, so that the strips are fed between the
        tiles. A channel under a spine bump of another net gets none, since
        the strap would take that bump's M9."""
        bumps = self.config_top["bumps"]
        reach = bumps["footprint_um"] / 2 + self.config_top["grid"]["m9"]["spacing"]
        centre_y = (self.spine[0] + self.spine[1]) / 2
        blocked = [x for x, y, net in self.bumps(bumps["pitch_um"], bumps["footprint_um"])
                   if y == round(centre_y, 3) and net != "VDD"]
        # The rows' tiles stand a few nm apart, to land their pins on tracks.
        # Both rows' feeds in a channel take the north one's centre, since two
        # overlapping straps a few nm apart leave a notch below the M9 rules.
        feeds = []
        for index in range(len(self.north_tile_x) - 1):
            x = round((self.north_tile_x[index] + self.tile_width + self.north_tile_x[index + 1]) / 2, 3)
            if any(abs(x - bump) <= reach for bump in blocked):
                continue
            for xs, (low, high) in ((self.north_tile_x, (self.spine[0], self.north_strip[1])),
                                    (self.south_tile_x, (self.south_strip[0], self.spine[1]))):
                if xs[index] + self.tile_width < x - 1 and x + 1 < xs[index + 1]:
                    feeds.append((x, low, high))
        return feeds

    def core(self):
        return (self.core_lx, self.core_ly, self.core_ux, self.core_uy)

    def die(self):
        return (0.0, 0.0, self.die_width, self.die_height)


def tcl_box(box):
    return "{" + " ".join(f"{value:.4f}" for value in box) + "}"


if __name__ == "__main__":
    geometry = TopGeometry(float(sys.argv[1]), float(sys.argv[2]))
    print(f"die {tcl_box(geometry.die())} core {tcl_box(geometry.core())}"
          f" north_row {tcl_box(geometry.tile_row('R0'))} south_row {tcl_box(geometry.tile_row('R180'))}"
          f" south_strip {tcl_box(geometry.south_strip)}"
          f" south_band {tcl_box(geometry.tile_row('R180')[1::2])} spine {tcl_box(geometry.spine)}"
          f" north_band {tcl_box(geometry.tile_row('R0')[1::2])} north_strip {tcl_box(geometry.north_strip)}"
          f" west_column {tcl_box(geometry.west_column)} east_column {tcl_box(geometry.east_column)}")
    print("ring_links {" + " ".join(str(x) for x in geometry.ring_links()) + "}")
    print("channel_feeds {" + " ".join(f"{{{x} {low:.4f} {high:.4f}}}" for x, low, high in geometry.channel_feeds()) + "}")
    bump_settings = geometry.config_top["bumps"]
    print("bumps {" + " ".join(f"{{{x} {y} {net}}}" for x, y, net in
                               geometry.bumps(bump_settings["pitch_um"], bump_settings["footprint_um"])) + "}")
