# ----------------------------------------------------------------------------
# abstract.py
# LEF abstract of the L-shaped block with its obstructions
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from block_views import (ViewError, bounding_box, grown, inside, outline_boxes, read_def_pins,  # noqa: E402
                         read_layer_spacing)


# ----------------------------------------------------------------------------
# Room left around the pins
# ----------------------------------------------------------------------------

def outline_edges(points):
    """Edges of the outline as (axis, position, low, high), axis x for a vertical edge."""
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            edges.append(('x', x1, min(y1, y2), max(y1, y2)))
        else:
            edges.append(('y', y1, min(x1, x2), max(x1, x2)))
    return edges


def reach_to_edge(box, edges):
    """The box stretched to the nearest outline edge that it faces."""
    best = None
    for axis, position, low, high in edges:
        if axis == 'x' and box[1] < high and box[3] > low:
            gap = box[0] - position if position <= box[0] else position - box[2]
            stretched = (min(box[0], position), box[1], max(box[2], position), box[3])
        elif axis == 'y' and box[0] < high and box[2] > low:
            gap = box[1] - position if position <= box[1] else position - box[3]
            stretched = (box[0], min(box[1], position), box[2], max(box[3], position))
        else:
            continue
        if gap >= 0 and (best is None or gap < best[0]):
            best = (gap, stretched)
    if best is None:
        raise ViewError(f'pin at {box} faces no edge of the outline')
    return best


# Each pin keeps the widest spacing of its layer free all round, since the
# top's router takes an obstruction of this size for wide metal. A pin that
# stands inside the outline also keeps the strip out to the edge that it
# faces free, so that the top can reach it.
def cut_outs(pins, layer, spacing, edges):
    boxes = []
    for name, pin in sorted(pins.items()):
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        for shape_layer, box in pin['shapes']:
            if shape_layer != layer:
                continue
            _, stretched = reach_to_edge(box, edges)
            boxes.append(grown(stretched, spacing))
    return boxes


# ----------------------------------------------------------------------------
# Obstructions as rectangles
# ----------------------------------------------------------------------------

def covered_rectangles(outline, holes):
    """Rectangles of the outline boxes less the holes, merged across and up."""
    xs = sorted({value for box in outline + holes for value in (box[0], box[2])})
    ys = sorted({value for box in outline + holes for value in (box[1], box[3])})
    low_x, high_x = min(box[0] for box in outline), max(box[2] for box in outline)
    xs = [x for x in xs if low_x <= x <= high_x]
    open_runs = {}
    done = []
    for bottom, top in zip(ys, ys[1:]):
        middle_y = (bottom + top) / 2
        band_outline = [box for box in outline if box[1] < middle_y < box[3]]
        band_holes = [box for box in holes if box[1] < middle_y < box[3]]
        runs = []
        start = None
        for left, right in zip(xs, xs[1:]):
            middle_x = (left + right) / 2
            covered = (any(box[0] < middle_x < box[2] for box in band_outline)
                       and not any(box[0] < middle_x < box[2] for box in band_holes))
            if covered and start is None:
                start = left
            if not covered and start is not None:
                runs.append((start, left))
                start = None
        if start is not None:
            runs.append((start, xs[-1]))
        next_runs = {}
        for run in runs:
            next_runs[run] = open_runs.pop(run, bottom)
        for (left, right), run_bottom in open_runs.items():
            done.append((left, run_bottom, right, bottom))
        open_runs = next_runs
    for (left, right), run_bottom in open_runs.items():
        done.append((left, run_bottom, right, ys[-1]))
    return sorted(done, key=lambda box: (box[1], box[0]))


def number(value):
    return f'{value:.3f}'.rstrip('0').rstrip('.')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', type=Path, required=True, help='abstract written by the place and route tool')
    parser.add_argument('--def', dest='def_file', type=Path, required=True, help='final DEF')
    parser.add_argument('--tech', type=Path, required=True, help='technology LEF')
    parser.add_argument('--top', required=True)
    parser.add_argument('--layers', nargs='+', default=['met1', 'met2', 'met3', 'met4'])
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()

    try:
        design = read_def_pins(args.def_file)
        spacing = read_layer_spacing(args.tech)
        text = args.lef.read_text()
        macro = re.search(rf'^MACRO\s+{args.top}\s*$.*?^END\s+{args.top}\s*$', text, re.M | re.S)
        obstruction = re.search(r'^\s*OBS\s*$.*?^\s*END\s*$\n', macro.group(0) if macro else '', re.M | re.S)
        if not macro or not obstruction:
            raise ViewError(f'{args.lef}: no macro {args.top} or no OBS in it')
        missing = [layer for layer in args.layers if layer not in spacing]
        if missing:
            raise ViewError(f'{args.tech}: no spacing for {" ".join(missing)}')
    except (ViewError, OSError) as error:
        sys.exit(f'abstract: {error}')

    die = design['die']
    outline = outline_boxes(die)
    edges = outline_edges(die)

    # Obstructions
    lines = ['  OBS']
    counts = []
    for layer in args.layers:
        holes = cut_outs(design['pins'], layer, spacing[layer], edges)
        rectangles = covered_rectangles(outline, holes)
        if not all(any(inside(box, outer) for outer in outline) for box in rectangles):
            sys.exit(f'abstract: an obstruction on {layer} leaves the outline')
        lines.append(f'    LAYER {layer} ;')
        lines += [f'      RECT {" ".join(number(value) for value in box)} ;' for box in rectangles]
        counts.append(f'{layer} {len(rectangles)} rectangles round {len(holes)} pins')
    lines.append('  END')

    body = macro.group(0).replace(obstruction.group(0), '\n'.join(lines) + '\n')
    box = bounding_box(die)
    header = (f'# Generated by flow/abstract.py from {args.lef.name} and {args.def_file}: obstructions on '
              f'{", ".join(args.layers)} over the outline, bounding box {number(box[2] - box[0])} '
              f'x {number(box[3] - box[1])} um\n')
    args.out.write_text(header + text[:macro.start()] + body + text[macro.end():])
    print(f'{args.out}: ' + ', '.join(counts))


if __name__ == '__main__':
    main()
