set macros {}
set core_margin 1.0
