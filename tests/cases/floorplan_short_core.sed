# Placed DEF of maewo_ocr with its core a row short (423 rows) in a die one row lower
/^ROW ROW_423_/d
s/^DIEAREA ( 0 0 ) ( 2328480 2328480 ) ;$/DIEAREA ( 0 0 ) ( 2328480 2324700 ) ;/
