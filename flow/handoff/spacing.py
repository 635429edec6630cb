import re


# widest spacing of each layer of a technology LEF, which also applies to a wide obstruction
def layer_spacing(path):
    spacing = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words and words[0] in ("SPACING", "WIDTH") and len(words) >= 3:
            values = [float(word) for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            if words[0] == "WIDTH" and len(values) >= 2:
                spacing[layer] = max(spacing.get(layer, 0.0), *values[1:])
            elif words[0] == "SPACING" and values:
                spacing[layer] = max(spacing.get(layer, 0.0), values[0])
    return spacing
