# Classes of the small two-level case's paths, for the grade paths check

path_class "input" {port in_a} {}
path_class "output" {} {port out_b}
path_class "into the blocks" {^top } {^lane }
path_class "out of the blocks" {^lane } {^top }
path_class "inside the blocks" {^lane } {^lane }

path_selection "capture, paths in" outside {capture.*}
path_selection "capture, paths out" {capture.*} outside
path_selection "stage, own loop" {stage.*} {stage.*}
