# The top's LEF loses its obstructions, so that its metal lies bare
/^  OBS$/,/^  END$/d
