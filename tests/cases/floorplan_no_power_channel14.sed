# Placed DEF of maewo_ocr14 without the half-density channel at power_ram's east end
/^ *- PLACEMENT + PARTIAL [0-9.]* RECT ( 787830 559850 ) /d
