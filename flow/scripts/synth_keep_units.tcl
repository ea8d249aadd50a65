# Keep each unit of the top as a module of its own, so that cells can be
# counted per unit. Everything below a unit is flattened into it.
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/c:* %M A:liberty_cell %d

# Registers keep their own flops and names. Merged copies of equal registers
# left the rtl check of run 026 without partners for their RTL names.
setattr -set keep 1 {*}[lmap type {dff dffe adff adffe sdff sdffe sdffce aldff aldffe dffsr dffsre} {string cat "t:\$" $type}]
