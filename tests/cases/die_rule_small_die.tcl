# die shrunk by 20 um on the north and east edges, below what the pad ring and the core need
set die [$block getDieArea]
set shrunk [expr {20 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $shrunk}] [expr {[$die yMax] - $shrunk}]]
