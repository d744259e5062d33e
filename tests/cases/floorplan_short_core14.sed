# Placed DEF of maewo_ocr14 with its core a row short (447 rows, as 56% alone would size it) in a die one row lower
/^ROW ROW_447_/d
s/^DIEAREA ( 0 0 ) ( 2419200 2419200 ) ;$/DIEAREA ( 0 0 ) ( 2419200 2415420 ) ;/
